# Flow settings of pbc

export DESIGN_NAME = pbc
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# SRAMs from the kit, in place
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/gds/$(name).gds)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_typ_1p20V_25C.lib)

# corners, the SRAMs' views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_fast_1p32V_m55C.lib)

# floorplan
# The first outline only starts the step: floorplan.tcl sets the die and core from the netlist's cell and SRAM area.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.2857
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# routing layers for placement and later steps
# Metal1 carries the rails and pin access, TopMetal1 the supply, TopMetal2 is left to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5



# placement
export PLACE_DENSITY = 0.70

# After global placement, the scan chains are stitched by location and scan_en gets its buffer tree.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Before the repairs, the placement is legalized and the reset nets get balanced buffer trees.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl

# clock tree
# Port budgets count from the clock's arrival at the registers, so timing repair waits until post_cts.tcl has read the
# constraints again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
# Buffers of drive 4 and up keep the tree about two levels shallower than the smallest ones, for 0.15 ns less skew.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -apply_ndr root_only \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" -root_buf sg13g2_buf_16

# timing repair
# Sign-off reads slews on wires with 12% more capacitance than the flow's nominal extraction, so the repairs aim
# 20% under the 1.2 ns limit. The SRAMs' inputs need about 0.1 ns of hold beyond the cells' own at the fast corner.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# routing
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# After detailed routing, slews, setup and hold are repaired again on the extracted wires as sign-off reads them.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/post_detail_route.tcl
export ROUTED_SETUP_MARGIN = 0.07
export ROUTED_HOLD_MARGIN = 0.04

# finishing
# Decap cells next to some cells break Metal1 spacing, so only fill cells close the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# constraints as the flow reads them, also after the clock tree
export FLOW_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
