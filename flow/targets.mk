# Layout targets of pbc

.PHONY: synth floorplan place placed-def check-floorplan check-floorplan-case

synth: flow-synth

floorplan: flow-floorplan

place: flow-place

placed-def: flow-placed-def

# floorplan, pin and scan targets on the placed design
check-floorplan: flow-placed-def
	CHECK_DEF=$(PLACED_DEF) CHECK_CELLS=$(SYNTH_DIR)/cell_counts.txt openroad -exit flow/check_floorplan.tcl

# the same check must fail on a misplaced copy
check-floorplan-case: flow-placed-def
	! CHECK_DEF=$(PLACED_DEF) CHECK_EDITS=tests/cases/floorplan_misplaced.tcl openroad -exit flow/check_floorplan.tcl
