# Revision B timing at the slow and fast corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# libraries of both corners
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach name $sram_names {
  lappend libraries(slow) $sram_libs/${name}_slow_1p08V_125C.lib
  lappend libraries(fast) $sram_libs/${name}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
  foreach library $libraries($corner) {
    read_liberty $library
  }
}

# layout and the estimates for nets that an edit changes
read_db $::env(ECO_DB)
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# extracted parasitics, capacitance scaled for each corner
foreach corner {slow fast} {
  read_spef -name $corner $::env(ECO_SPEF)_$corner.spef
}

# both modes at both corners
# Each mode's scenes exist before its constraints are read, so that the port budgets take their reference register
# from the clock arrivals at both corners.
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
  }
  source eco/${mode}_b.sdc
}
set slow_scenes {func_slow shift_slow}
set fast_scenes {func_fast shift_fast}

source eco/census.tcl
