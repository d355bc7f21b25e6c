# Routed layout check of pbc

ROUTE_RESULTS ?= build/flow/results/ihp-sg13g2/pbc/base
ROUTE_DEF ?= $(ROUTE_RESULTS)/6_final.def
ROUTE_SLOW_SPEF ?= $(ROUTE_RESULTS)/6_final_rc_slow.spef
ROUTE_FAST_SPEF ?= $(ROUTE_RESULTS)/6_final_rc_fast.spef
ROUTE_DRC_REPORT ?= build/flow/reports/ihp-sg13g2/pbc/base/5_route_drc.rpt
ROUTE_SDC ?= constraints/func.sdc
ROUTE_MODE ?= func
ROUTE_PENDING ?= signoff/pending
ROUTE_THREADS ?= 4
ROUTE_CHECK_DIR ?= build/check_route

ROUTE_SETTINGS = ROUTE_DEF=$(ROUTE_DEF) ROUTE_SLOW_SPEF=$(ROUTE_SLOW_SPEF) ROUTE_FAST_SPEF=$(ROUTE_FAST_SPEF) ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT) \
  ROUTE_SDC="$(ROUTE_SDC)" ROUTE_MODE=$(ROUTE_MODE) ROUTE_PENDING=$(ROUTE_PENDING) ROUTE_THREADS=$(ROUTE_THREADS)
ROUTE_TOOL = openroad -exit -no_init flow/check_route.tcl

# rows of the check's table
ROUTE_CHECKS = "SRAM placement" "supply pins" "power grid" "unrouted nets" "open nets" "router DRC" parasitics \
  "constraints matching nothing" "unconstrained endpoints" "setup slack" "hold slack"

.PHONY: check-route check-route-case

# checks on the routed layout
# The log keeps the tool's exit status in a file of its own, since the pipe into tee would hide it.
check-route:
	mkdir -p $(ROUTE_CHECK_DIR)
	{ $(ROUTE_SETTINGS) $(ROUTE_TOOL); echo $$? > $(ROUTE_CHECK_DIR)/route.status; } 2>&1 | tee $(ROUTE_CHECK_DIR)/route.log
	test "$$(cat $(ROUTE_CHECK_DIR)/route.status)" = 0

# the same checks on a damaged copy, each of which must fail
check-route-case:
	mkdir -p $(ROUTE_CHECK_DIR)
	{ $(ROUTE_SETTINGS) ROUTE_EDITS=tests/cases/check_route_bad.tcl \
	    ROUTE_SDC="$(ROUTE_SDC) tests/cases/check_route_bad.sdc" ROUTE_DRC_REPORT=tests/cases/check_route_drc.rpt \
	    ROUTE_PENDING=/dev/null $(ROUTE_TOOL); echo $$? > $(ROUTE_CHECK_DIR)/case.status; } 2>&1 | tee $(ROUTE_CHECK_DIR)/case.log
	test "$$(cat $(ROUTE_CHECK_DIR)/case.status)" = 1
	for check in $(ROUTE_CHECKS); do \
	  if ! grep -q "^$$check  *FAIL " $(ROUTE_CHECK_DIR)/case.log; then \
	    echo "check-route-case: $$check did not fail"; exit 1; \
	  fi; \
	done
	@echo "check-route-case: every check failed on the damaged copy"
