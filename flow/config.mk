# Flow settings of pbc

export DESIGN_NAME = pbc
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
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
export FASTROUTE_TCL =
export ROUTING_LAYER_ADJUSTMENT = 0.3

# placement
export PLACE_DENSITY = 0.70

# Before the repairs, the placement is legalized and the reset nets get balanced buffer trees.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
