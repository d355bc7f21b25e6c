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

# testbench, mutants and coverage through the sign-off command, the locked bench on revision C's configuration, then
# the directed benches and their failing cases
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function
	signoff run $(SIGNOFF_CONFIG_C) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/function_c
	$(MAKE) --no-print-directory directed directed-case

# the flow through routing and GDS, then the checks of the layout and its netlist
layout: flow-finish
	$(MAKE) --no-print-directory layout-checks

layout-checks: early check check-route check-route-case equivalence equivalence-case gate-sim gate-sim-case scan-flush scan-flush-case

# constraints and taps on the placed layout
early: flow-placed-def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# floorplan, pin and scan targets, and the check's own failing case
check: check-floorplan check-floorplan-case

# whole sign-off runs of the three revisions, the project's own checks and measurements, and the hand-off views
# (outside CI)
# A's and C's flows run side by side on their own cores. A whole run's processes together reached 27.7 GB, and two
# whole runs side by side ran out of memory on 48 GB, so the three whole runs follow one another on 11 threads, each
# beside lighter steps on 4: A's beside B's ECO and C's checks, C's beside the checks of A and B and the views of A
# and C, B's beside B's views.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the recorded figures.
SIGNOFF_JOBS ?= 11
.PHONY: signoff-a signoff-b signoff-run-b signoff-c checks-a checks-c beside-a beside-c
signoff:
	$(MAKE) --no-print-directory -j 2 flow-finish flow-c-finish C_FLOW_CPUS=8-14 C_FLOW_THREADS=7
	$(MAKE) --no-print-directory -j 2 signoff-a beside-a
	$(MAKE) --no-print-directory -j 2 signoff-c beside-c
	$(MAKE) --no-print-directory -j 2 signoff-run-b views-b
	$(MAKE) --no-print-directory views-check-a views-check-b views-check-c views-check-case

# the steps beside A's and C's whole runs, one after the other
beside-a:
	$(MAKE) --no-print-directory JOBS=4 eco checks-c

beside-c:
	$(MAKE) --no-print-directory JOBS=4 checks-a layout-checks-b views-a views-c

signoff-a:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pbc

# B's whole run and then B's checks; make signoff runs the checks beside C's whole run
signoff-b: signoff-run-b
	$(MAKE) --no-print-directory layout-checks-b

signoff-run-b:
	signoff run $(SIGNOFF_CONFIG_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pbc_b

signoff-c:
	signoff run $(SIGNOFF_CONFIG_C) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pbc_c

checks-a:
	$(MAKE) --no-print-directory layout-checks measure

checks-c:
	$(MAKE) --no-print-directory layout-checks-c c-compare c-compare-case

# revision B by ECO on revision A's routed database, and its comparison with A
eco: flow-finish
	$(MAKE) --no-print-directory eco-b eco-compare eco-compare-case

# hand-off views of the three revisions, each from its routed database
views: eco flow-c-finish
	$(MAKE) --no-print-directory views-a views-b views-c views-check-a views-check-b views-check-c views-check-case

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

# the project's checks on revision C's layout and netlist
# C has a layout, scan chains and flow logs of its own. Its netlist is proved with the hints of C's synthesis. C keeps
# A's outline, so the starting utilization is measured with the synthesized area that set it, A's.
.PHONY: layout-checks-c c-compare c-compare-case
C_RESULTS ?= $(C_ORFS_RESULTS)
C_SETTINGS = EQUIVALENCE_C_NETLIST=$(C_RESULTS)/6_final.v EQUIVALENCE_C_DIR=$(BUILD)/c/equivalence \
  GATE_NETLIST=$(C_RESULTS)/6_final.v GATE_DIR=$(BUILD)/c/gate \
  SCAN_NETLIST=$(C_RESULTS)/6_final.v SCAN_CHAINS=$(C_RESULTS)/scan_chains.txt SCAN_DIR=$(BUILD)/c/scan \
  ROUTE_RESULTS=$(C_RESULTS) ROUTE_DRC_REPORT=$(C_ORFS_WORK)/reports/ihp-sg13g2/pbc/c/5_route_drc.rpt \
  ROUTE_SDC=constraints/func_c.sdc ROUTE_CHECK_DIR=$(BUILD)/c/check_route \
  MEASURE_DEF=$(C_RESULTS)/6_final.def MEASURE_LOGS=$(C_ORFS_LOGS) MEASURE_DIR=$(BUILD)/c/measure
layout-checks-c:
	$(MAKE) --no-print-directory $(C_SETTINGS) check-route equivalence-c gate-sim scan-flush measure-clock measure-layout

# SRAMs and supply wiring of revision C against revision A, and the comparison's failing case
# C is laid out on A's floorplan and grid, so both must match A's exactly.
C_COMPARE_DEF ?= $(C_RESULTS)/6_final.def
C_COMPARE_DIR = $(BUILD)/c/compare
c-compare c-compare-case: SHELL := /bin/bash
c-compare c-compare-case: .SHELLFLAGS := -o pipefail -c

# The DEFs are read in the recipes, since the flow's folders are named in the files included below.
c-compare:
	mkdir -p $(C_COMPARE_DIR)
	python3 eco/compare_layout.py $(ECO_A)/6_final.def $(C_COMPARE_DEF) 2>&1 | tee $(C_COMPARE_DIR)/compare.log

c-compare-case:
	mkdir -p $(C_COMPARE_DIR)
	awk -f eco/move_sram.awk $(C_COMPARE_DEF) > $(C_COMPARE_DIR)/moved_sram.def
	! python3 eco/compare_layout.py $(ECO_A)/6_final.def $(C_COMPARE_DIR)/moved_sram.def 2>&1 | tee $(C_COMPARE_DIR)/compare_case.log
	grep -q "FAIL u_.*u_macro" $(C_COMPARE_DIR)/compare_case.log
	@echo "c-compare-case: failed on the moved SRAM, as it must"

# clock, utilization, hold-buffer and IR figures that the sign-off command does not judge, and their failing cases
measure: flow-finish
	$(MAKE) --no-print-directory measure-clock measure-layout measure-clock-case measure-layout-case

clean:
	rm -rf $(BUILD)/flow $(BUILD)/flow_c $(BUILD)/signoff

# synthesis and layout
include tools/flow.mk
include flow/targets.mk
include tools/equivalence.mk
include tools/gate_sim.mk
include flow/scan.mk
include flow/check_route.mk
include flow/measure.mk
include tools/eco.mk
include tools/flow_c.mk
include tools/views.mk
include flow/power.mk
include flow/unit.mk
include flow/directed.mk
include tools/unit_c.mk
