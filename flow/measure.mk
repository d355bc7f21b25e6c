# Clock and layout measurements of pbc

MEASURE_DEF ?= build/flow/results/ihp-sg13g2/pbc/base/6_final.def
MEASURE_SPEF ?= $(MEASURE_DEF:.def=_rc.spef)
MEASURE_CELLS ?= build/flow/synth/cell_counts.txt
MEASURE_LOGS ?= build/flow/logs/ihp-sg13g2/pbc/base
MEASURE_DIR ?= build/measure
MEASURE_THREADS ?= 4
MEASURE_CLOCK = MEASURE_DEF=$(MEASURE_DEF) MEASURE_OUT=$(MEASURE_DIR) openroad -threads $(MEASURE_THREADS) -exit flow/measure_clock.tcl
MEASURE_LAYOUT = MEASURE_DEF=$(MEASURE_DEF) MEASURE_SPEF=$(MEASURE_SPEF) MEASURE_CELLS=$(MEASURE_CELLS) \
  MEASURE_LOGS=$(MEASURE_LOGS) openroad -threads $(MEASURE_THREADS) -exit flow/measure_layout.tcl

MEASURE_TARGETS = measure-clock measure-layout measure-clock-case measure-layout-case
.PHONY: $(MEASURE_TARGETS)

# A failing script must fail its target, even with its output through tee.
$(MEASURE_TARGETS): SHELL := /bin/bash
$(MEASURE_TARGETS): .SHELLFLAGS := -o pipefail -c

# insertion delay and skew, one session per corner
measure-clock:
	mkdir -p $(MEASURE_DIR)
	MEASURE_CORNER=slow $(MEASURE_CLOCK) 2>&1 | tee $(MEASURE_DIR)/clock_slow.log
	MEASURE_CORNER=fast $(MEASURE_CLOCK) 2>&1 | tee $(MEASURE_DIR)/clock_fast.log

# outline, hold buffers and IR drop
measure-layout:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_LAYOUT) 2>&1 | tee $(MEASURE_DIR)/layout.log

# each must fail on a bad case, and for the reason that the case sets up
measure-clock-case:
	mkdir -p $(MEASURE_DIR)
	! MEASURE_CORNER=slow MEASURE_CASE=tests/cases/measure_clock_slow_branch.tcl $(MEASURE_CLOCK) 2>&1 | tee $(MEASURE_DIR)/clock_case.log
	grep -q "MISS core_clk skew" $(MEASURE_DIR)/clock_case.log
	@echo "measure-clock-case: failed on the slow clock branch, as it must"

measure-layout-case:
	mkdir -p $(MEASURE_DIR)
	! MEASURE_CASE=tests/cases/measure_layout_hold_renamed.tcl $(MEASURE_LAYOUT) 2>&1 | tee $(MEASURE_DIR)/layout_case_renamed.log
	grep -q "cannot measure: the logs report hold buffers" $(MEASURE_DIR)/layout_case_renamed.log
	! MEASURE_CASE=tests/cases/measure_layout_hold_limit.tcl $(MEASURE_LAYOUT) 2>&1 | tee $(MEASURE_DIR)/layout_case_limit.log
	grep -q "MISS hold buffers take" $(MEASURE_DIR)/layout_case_limit.log
	@echo "measure-layout-case: failed on renamed hold buffers and on a zero hold limit, as it must"
