# Before placement repairs

# legalize the global placement
# Global placement leaves several hundred cells over the SRAMs. Legalized only after the repairs, they moved up to
# 230 um and left nets with 3.6 ns of slew that nothing repaired, so the repairs start from legal places.
detailed_placement
estimate_parasitics -placement

# reset trees
source [file join [file dirname [info script]] reset_tree.tcl]
