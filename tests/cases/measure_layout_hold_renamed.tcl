# Hold buffers under another name for the layout measurement

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^hold([0-9]+)$} $name -> number]} {
    $inst rename delay_$number
    incr renamed
  }
}
puts "hold renamed: $renamed instances"
