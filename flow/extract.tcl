# Parasitics as sign-off extracts them

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set stem $::env(EXTRACT_SPEF)

# read the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/$name.lef
}
read_def $::env(EXTRACT_DEF)

# set the cut resistances of the technology LEF
# The platform's wire values give the vias a tenth of the kit's resistance, and the flow's database keeps them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract at nominal capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stem.spef

# scale capacitance for the slow and the fast corner
foreach {corner factor} {slow 1.12 fast 0.88} {
  set input [open $stem.spef]
  set output [open ${stem}_$corner.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $factor PF"
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {$scaled != 1} {
    error "extract: $stem.spef has no capacitance unit of 1 PF to scale"
  }
  puts "extract: wrote ${stem}_$corner.spef with capacitance times $factor"
}
