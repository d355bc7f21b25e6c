# Flow settings of pbc, revision C

# revision A's settings, floorplan, pins, grid, scan and repair scripts
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# C's functional constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/func_c.sdc

# scan swap, then the clock gates' test enables
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/clock_gates_c.tcl
