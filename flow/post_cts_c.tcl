# After the clock tree, revision C

# scan enables of clock gates that the tree builder moved
# The tree builder places each clock gate beside the flops that it gates, after the scan_en tree was built for the
# gate's placed position. That left a gate's test enable 1.4 mm from its driver, at 0.81 ns against C's 0.8 ns, and
# the tree is kept from the repairs.
set scan_enable_step "the clock tree"
source $::env(PROJECT_ROOT)/flow/scan_enable_reach.tcl

# repairs as for revision A
source $::env(PROJECT_ROOT)/flow/post_cts.tcl
