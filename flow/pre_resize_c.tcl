# Before placement repairs, revision C

# legalization and reset trees as for revision A
source $::env(PROJECT_ROOT)/flow/pre_resize.tcl

# scan enables of cells that the reset tree moved
# The reset tree moves the core reset synchronizer to the centre of the strip, after the scan_en tree was built for its
# placed position. That left its scan enables on a leaf 2 mm away, with 1.1 ns of transition at sign-off against C's
# 0.8 ns.
set scan_enable_step "the reset tree"
source $::env(PROJECT_ROOT)/flow/scan_enable_reach.tcl
