# Yellowwood-PBC

SIGNOFF_CONFIG := signoff/pbc.toml
BUILD := build
JOBS ?= 8

.PHONY: all test model function early check signoff clean

all: test

# continuous integration
test: function early check

# protocol models (outside CI)
model:
	bash model/run_models.sh $(BUILD)/model

# testbench, mutants and coverage through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# constraints and taps on the placed layout
early: flow-placed-def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# floorplan, pin and scan targets, and the check's own failing case
check: check-floorplan check-floorplan-case

# full sign-off run (outside CI)
signoff: flow-placed-def
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(BUILD)/signoff/pbc

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# synthesis and layout
include tools/flow.mk
include flow/targets.mk
