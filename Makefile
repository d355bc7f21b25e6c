# Yellowwood-PBC

SIGNOFF_CONFIG := signoff/pbc.toml
BUILD := build
JOBS ?= 8

.PHONY: all test model function layout layout-checks early check signoff measure clean

all: test

# continuous integration
# The testbench checks and the layout run side by side; each takes its own share of the cores.
test:
	$(MAKE) --no-print-directory -j 2 function layout

# protocol models (outside CI)
model:
	bash model/run_models.sh $(BUILD)/model

# testbench, mutants and coverage through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# the flow through routing and GDS, then the checks of the layout and its netlist
layout: flow-finish
	$(MAKE) --no-print-directory layout-checks

layout-checks: early check check-route check-route-case equivalence equivalence-case gate-sim gate-sim-case scan-flush scan-flush-case

# constraints and taps on the placed layout
early: flow-placed-def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# floorplan, pin and scan targets, and the check's own failing case
check: check-floorplan check-floorplan-case

# full sign-off run and the project's own measurements (outside CI)
signoff: flow-finish
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(BUILD)/signoff/pbc
	$(MAKE) --no-print-directory layout-checks measure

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
