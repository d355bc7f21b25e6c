# Yellowwood-PBC

SIGNOFF_CONFIG := signoff/pbc.toml
SIGNOFF_CONFIG_B := signoff/pbc_b.toml
SIGNOFF_CONFIG_C := signoff/pbc_c.toml
BUILD := build
JOBS ?= 8

.PHONY: all test model function layout layout-checks early check signoff measure eco views layout-checks-b clean

all: test

# continuous integration
# The testbench checks and the layout run side by side; each takes its own share of the cores.
test:
	$(MAKE) --no-print-directory -j 2 function layout

# protocol models (outside CI)
model:
	bash model/run_models.sh $(BUILD)/model

# testbench, mutants and coverage through the sign-off command, then the locked bench on revision C's configuration
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function
	signoff run $(SIGNOFF_CONFIG_C) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/function_c

# the flow through routing and GDS, then the checks of the layout and its netlist
layout: flow-finish
	$(MAKE) --no-print-directory layout-checks

layout-checks: early check check-route check-route-case equivalence equivalence-case gate-sim gate-sim-case scan-flush scan-flush-case

# constraints and taps on the placed layout
early: flow-placed-def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# floorplan, pin and scan targets, and the check's own failing case
check: check-floorplan check-floorplan-case

# whole sign-off runs of both revisions, the project's own checks and measurements, and the hand-off views (outside CI)
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the recorded figures.
signoff: flow-finish
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pbc
	$(MAKE) --no-print-directory layout-checks measure
	$(MAKE) --no-print-directory eco-b eco-compare eco-compare-case
	signoff run $(SIGNOFF_CONFIG_B) -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pbc_b
	$(MAKE) --no-print-directory layout-checks-b
	$(MAKE) --no-print-directory views-a views-b views-check-a views-check-b views-check-case

# revision B by ECO on revision A's routed database, and its comparison with A
eco: flow-finish
	$(MAKE) --no-print-directory eco-b eco-compare eco-compare-case

# hand-off views of both revisions, each from its routed database
views: eco
	$(MAKE) --no-print-directory views-a views-b views-check-a views-check-b views-check-case

# the project's checks on revision B's layout and netlist
# B keeps A's floorplan and scan chains, so its measurements read A's floorplan log and chain list.
B_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/pbc/b
B_SETTINGS = EQUIVALENCE_NETLIST=$(B_RESULTS)/6_final.v EQUIVALENCE_DIR=$(BUILD)/b/equivalence \
  GATE_NETLIST=$(B_RESULTS)/6_final.v GATE_DIR=$(BUILD)/b/gate \
  SCAN_NETLIST=$(B_RESULTS)/6_final.v SCAN_DIR=$(BUILD)/b/scan \
  ROUTE_RESULTS=$(B_RESULTS) ROUTE_DRC_REPORT=$(B_RESULTS)/eco_route_drc.rpt ROUTE_SDC=eco/func_b.sdc \
  ROUTE_CHECK_DIR=$(BUILD)/b/check_route \
  MEASURE_DEF=$(B_RESULTS)/6_final.def MEASURE_DIR=$(BUILD)/b/measure
layout-checks-b:
	$(MAKE) --no-print-directory $(B_SETTINGS) check-route equivalence gate-sim scan-flush measure-clock measure-layout

# clock, utilization, hold-buffer and IR figures that the sign-off command does not judge, and their failing cases
measure: flow-finish
	$(MAKE) --no-print-directory measure-clock measure-layout measure-clock-case measure-layout-case

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# synthesis and layout
include tools/flow.mk
include flow/targets.mk
include tools/equivalence.mk
include tools/gate_sim.mk
include flow/scan.mk
include flow/check_route.mk
include flow/measure.mk
include tools/eco.mk
include tools/views.mk
include tools/flow_c.mk
