# Extraction as sign-off reads it

# The router's current extraction engine gives about 1.6% more wire capacitance than the one that sign-off runs, which
# cost 65 ps on a 6.6 ns path. Its engine of commit e6c046fa came within 0.5% and 14 ps on the same layout.
# The platform's wire values give the vias a tenth of the kit's resistance, and they reach the database, so each cut
# layer's resistance is taken from the technology LEF again, as sign-off does.
proc set_signoff_extraction {lef_file} {
  set_extraction_version e6c046fa
  set channel [open $lef_file]
  set layer ""
  set type ""
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "extraction: no cut layer resistance in $lef_file"
  }
  puts "extraction: engine e6c046fa, $count cut layers from $lef_file"
}
