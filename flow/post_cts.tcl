# After the clock tree

# constraints with the tree built
# The port budgets count from the mean clock arrival at the registers, which only exists once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# setup and hold repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
