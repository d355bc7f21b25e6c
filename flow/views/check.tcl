# Read-back of the hand-off views

set misses 0
set started [clock milliseconds]

proc say {text} {
  global started
  puts [format "views_check: %6.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
}

proc miss {text} {
  global misses
  incr misses
  say "MISS $text"
}

proc stop {text} {
  say "FAIL, cannot check: $text"
  exit 1
}

proc present {path} {
  if {![file readable $path] || [file size $path] == 0} {
    miss "[file tail $path] is missing or empty"
    return 0
  }
  return 1
}

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# inputs
foreach variable {VIEWS_CHECK_DIR VIEWS_CORNER VIEWS_MODE VIEWS_LIBS VIEWS_LEFS VIEWS_C_UNIT} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set views $::env(VIEWS_CHECK_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set netlist $views/pbc.v
set lef $views/pbc.lef
set liberty $views/pbc_$corner.lib
set spef $views/pbc_$corner.spef
set sdc $views/pbc_${mode}_$corner.sdc
say "views in $views, corner $corner, mode $mode"

# cells, SRAMs and the netlist
foreach path $::env(VIEWS_LEFS) {
  read_lef $path
}
foreach path $::env(VIEWS_LIBS) {
  read_liberty $path
}
if {![present $netlist]} {
  stop "no netlist to check the other views against"
}
read_verilog $netlist
link_design pbc
set ports {}
foreach port [[ord::get_db_block] getBTerms] {
  dict set ports [$port getName] [$port getIoType]
}
say "netlist: [dict size $ports] ports"

# abstract: a block of the die's size, every port a pin with a shape, supply on TopMetal1, obstructions
if {[present $lef]} {
  if {[catch {read_lef $lef} error]} {
    miss "pbc.lef does not read: $error"
  } else {
    set master ""
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        if {[$candidate getName] eq "pbc"} {
          set master $candidate
        }
      }
    }
    if {$master eq ""} {
      miss "pbc.lef has no macro pbc"
    } else {
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      set die [[ord::get_db_block] getDieArea]
      if {[$master getType] ne "BLOCK"} {
        miss "pbc.lef: macro pbc is of class [$master getType], not BLOCK"
      }
      say [format "pbc.lef: %.2f x %.2f um, %d pins, %d obstructions" [expr {[$master getWidth] / double($units)}] \
        [expr {[$master getHeight] / double($units)}] [llength [$master getMTerms]] [llength [$master getObstructions]]]
      if {![llength [$master getObstructions]]} {
        miss "pbc.lef has no obstructions"
      }
      set pins {}
      foreach term [$master getMTerms] {
        set layers {}
        foreach pin [$term getMPins] {
          foreach shape [$pin getGeometry] {
            dict set layers [[$shape getTechLayer] getName] 1
          }
        }
        dict set pins [$term getName] [list [$term getSigType] [$term getIoType] [dict keys $layers]]
      }
      dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
          miss "pbc.lef has no pin $name"
        } elseif {[lindex [dict get $pins $name] 1] ne $direction} {
          miss "pbc.lef: pin $name is [lindex [dict get $pins $name] 1], the netlist's port is $direction"
        } elseif {![llength [lindex [dict get $pins $name] 2]]} {
          miss "pbc.lef: pin $name has no shape"
        }
      }
      foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name] || [lindex [dict get $pins $name] 0] ne $type} {
          miss "pbc.lef has no $type pin $name"
        } elseif {"TopMetal1" ni [lindex [dict get $pins $name] 2]} {
          miss "pbc.lef: $name has no shape on TopMetal1"
        }
      }
    }
  }
}

# timing model: one cell with the netlist's ports, checks, clock-to-output arcs and the clock tree
if {[present $liberty]} {
  if {[catch {read_liberty $liberty} error]} {
    miss "pbc_$corner.lib does not read: $error"
  } elseif {[set cell [get_lib_cells -quiet pbc_$corner/pbc]] eq ""} {
    miss "pbc_$corner.lib has no cell pbc in library pbc_$corner"
  } else {
    set model_ports {}
    foreach pin [get_lib_pins pbc_$corner/pbc/*] {
      if {![$pin is_bus]} {
        dict set model_ports [get_name $pin] 1
      }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $model_ports $name]} {
        miss "pbc_$corner.lib has no pin $name"
      }
    }
    if {[dict size $model_ports] != [dict size $ports]} {
      miss "pbc_$corner.lib has [dict size $model_ports] pins, the netlist [dict size $ports] ports"
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    say "pbc_$corner.lib: [dict size $model_ports] pins, arcs $roles"
    foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
      if {![dict exists $roles $role]} {
        miss "pbc_$corner.lib has no $role arc"
      }
    }
  }
}

# parasitics: the corner's capacitance unit, and no net annotated only in part
if {[present $spef]} {
  set file [open $spef]
  set header [read $file 2000]
  close $file
  if {![regexp -line {^\*C_UNIT (.*)$} $header -> unit] || $unit ne $::env(VIEWS_C_UNIT)} {
    miss "pbc_$corner.spef has C_UNIT '[expr {[info exists unit] ? $unit : {}}]', not '$::env(VIEWS_C_UNIT)'"
  } elseif {[catch {read_spef $spef} error]} {
    miss "pbc_$corner.spef does not read: $error"
  } else {
    with_output_to_variable text {report_parasitic_annotation}
    say "pbc_$corner.spef: C_UNIT $unit, [string trim [string map {\n " "} $text]]"
    if {![regexp {Found 0 partially unannotated} $text]} {
      miss "pbc_$corner.spef leaves nets partly unannotated"
    }
  }
}

# integration constraints: no sign-off procedure, every budget a number, read without a warning
if {[present $sdc]} {
  set text [slurp $sdc]
  foreach word {/opt/signoff mean_clock_arrival at_mean_arrival -reference_pin} {
    if {[string first $word $text] >= 0} {
      miss "pbc_${mode}_$corner.sdc holds $word"
    }
  }
  if {[regexp -line {^\s*source\s} $text]} {
    miss "pbc_${mode}_$corner.sdc sources another file"
  }
  if {![regexp -line {^# Written by (\S+)} $text -> script]} {
    miss "pbc_${mode}_$corner.sdc does not say which script wrote it"
  }
  if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
    miss "pbc_${mode}_$corner.sdc does not read: $error"
  } else {
    set warnings [regexp -all -line {WARNING|ERROR|Warning|Error} $messages]
    if {$warnings} {
      miss "pbc_${mode}_$corner.sdc: $warnings warnings while reading: [lindex [split [string trim $messages] \n] 0]"
    }
    set delays [regexp -all -line {^set_(input|output)_delay } $text]
    say "pbc_${mode}_$corner.sdc: $delays port delays, written by $script"
    report_worst_slack -max
    report_worst_slack -min
  }
}

if {$misses} {
  say "FAIL: $misses misses"
  exit 1
}
say "PASS"
