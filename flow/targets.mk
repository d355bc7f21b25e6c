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

# layout pictures for the README and the run records (outside CI)
.PHONY: pictures
PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_DIR)) openroad -exit -no_init flow/picture.tcl

# The small picture is scaled down from the large one, since the viewer leaves out cells under a pixel.
pictures: flow-placed-def flow-final-def
	PICTURE_DEF=$(PLACED_DEF) PICTURE_VIEW=placed PICTURE_WIDTH=2400 PICTURE_FILE=runs/pbc_placed.png $(PICTURE)
	convert runs/pbc_placed.png -resize 800x runs/pbc_placed_small.png
	PICTURE_DEF=$(FINAL_DEF) PICTURE_VIEW=routed PICTURE_WIDTH=2400 PICTURE_FILE=runs/pbc_routed.png $(PICTURE)
