# Revision B of pbc by ECO on revision A's routed database

ECO_A = $(FLOW_DIR)/results/ihp-sg13g2/pbc/base
ECO_B = $(FLOW_DIR)/results/ihp-sg13g2/pbc/b
ECO_WORK = $(FLOW_DIR)/eco_b
ECO_THREADS ?= 4
ECO_PIN ?= $(FLOW_PIN)
ECO_LAYPNR = $(ECO_PIN) laypnr -exit
ECO_SCRIPTS = eco/eco_b.tcl eco/timing_b.tcl eco/census.tcl eco/func_b.sdc eco/shift_b.sdc constraints/func.sdc constraints/shift.sdc

ECO_TARGETS = eco-b eco-compare eco-compare-case
.PHONY: $(ECO_TARGETS)

# A failing step must fail its target, even with its output through tee.
$(ECO_TARGETS) $(ECO_B)/6_1_fill.odb $(ECO_B)/6_final.def: SHELL := /bin/bash
$(ECO_TARGETS) $(ECO_B)/6_1_fill.odb $(ECO_B)/6_final.def: .SHELLFLAGS := -o pipefail -c

# the ECO on revision A's routed database
# laypnr's repairs move cells along late paths unless told not to, and its hold repair also pads ends that meet the
# margin narrowly, which took 489 buffers where 9 cured the ends under it.
ECO_SETUP_OPTIONS = -skip_cell_moves
ECO_HOLD_OPTIONS = -skip_cell_moves -hold_missed_only
# The flow's final report leaves revision A's parasitics as sign-off extracts them (6_final_rc).
$(ECO_B)/6_1_fill.odb: $(ECO_A)/6_final.odb $(ECO_A)/6_final_rc_slow.spef $(ECO_SCRIPTS)
	mkdir -p $(ECO_B) $(FLOW_DIR)/logs/ihp-sg13g2/pbc/b
	ECO_THREADS=$(ECO_THREADS) ECO_DB=$< ECO_SPEF=$(ECO_A)/6_final_rc ECO_RESULTS=$(ECO_B) \
	  ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	  $(ECO_LAYPNR) eco/eco_b.tcl 2>&1 | tee $(FLOW_DIR)/logs/ihp-sg13g2/pbc/b/6_0_eco.log

# revision B's database, netlist, SPEF and GDS by the flow's own final steps, which also extract B as sign-off does
$(ECO_B)/6_final.def: $(ECO_B)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=b do-6_report do-gds

# revision B against its limits on sign-off's parasitics
eco-b: $(ECO_B)/6_final.def
	mkdir -p $(ECO_WORK)
	ECO_THREADS=$(ECO_THREADS) ECO_DB=$(ECO_B)/6_final.odb ECO_SPEF=$(ECO_B)/6_final_rc \
	  $(ECO_LAYPNR) eco/report_b.tcl 2>&1 | tee $(ECO_WORK)/report_b.log

# SRAMs and supply wiring of revision B against revision A
eco-compare: $(ECO_A)/6_final.def $(ECO_B)/6_final.def
	python3 eco/compare_layout.py $(ECO_A)/6_final.def $(ECO_B)/6_final.def

# the same comparison must fail on a copy with one SRAM moved
eco-compare-case: $(ECO_A)/6_final.def $(ECO_B)/6_final.def
	mkdir -p $(ECO_WORK)
	awk -f eco/move_sram.awk $(ECO_B)/6_final.def > $(ECO_WORK)/moved_sram.def
	! python3 eco/compare_layout.py $(ECO_A)/6_final.def $(ECO_WORK)/moved_sram.def 2>&1 | tee $(ECO_WORK)/compare_case.log
	grep -q "FAIL u_.*u_macro" $(ECO_WORK)/compare_case.log
	@echo "eco-compare-case: failed on the moved SRAM, as it must"
