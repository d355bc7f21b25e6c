# Layout pictures of pbc

foreach name {PICTURE_DEF PICTURE_FILE PICTURE_VIEW PICTURE_WIDTH} {
  if {![info exists ::env($name)]} {
    error "picture: $name is not set"
  }
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# layers by view
# Both views leave out the supply grid. The placed view has no signal wires, so SRAM rows, channels and logic bands
# stand apart. The routed view shows the signal layers.
set options [list {Nets/Power false} {Nets/Ground false}]
switch $::env(PICTURE_VIEW) {
  placed {}
  routed {
    foreach layer {TopMetal1 TopMetal2} {
      lappend options [list Layers/$layer false]
    }
  }
  default {
    error "picture: unknown view $::env(PICTURE_VIEW)"
  }
}

set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
  error "picture: no image written to $::env(PICTURE_FILE)"
}
puts "picture: $::env(PICTURE_VIEW) view of $::env(PICTURE_DEF) in $::env(PICTURE_FILE)"
