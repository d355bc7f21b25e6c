# Flow settings of pbc, revision C

# revision A's settings, floorplan, pins, grid, scan and repair scripts
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# C's functional constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/func_c.sdc

# scan swap, then the clock gates' test enables
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/clock_gates_c.tcl

# scan stitching, with the scan_en tree sized for the transition limit of 0.8 ns
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch_c.tcl

# legalization and reset trees, then the scan enables of the cells that the reset tree moved
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize_c.tcl

# the scan enables of the clock gates that the tree builder moved, then the repairs as for revision A
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts_c.tcl
