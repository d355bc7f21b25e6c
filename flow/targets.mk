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

# routed picture of revision C for its run record
.PHONY: pictures-c
pictures-c: flow-c-finish
	PICTURE_DEF=$(C_ORFS_RESULTS)/6_final.def PICTURE_VIEW=routed PICTURE_WIDTH=2400 PICTURE_FILE=runs/pbc_c_routed.png $(PICTURE)
	convert runs/pbc_c_routed.png -resize 800x runs/pbc_c_routed_small.png
	rm runs/pbc_c_routed.png

# the kit's antenna deck, made stricter (flow/antenna_strict.sh), on each revision's GDS
# Outside CI and outside make signoff: each run takes over half an hour on one core and about 5 GB.
.PHONY: antenna-strict antenna-strict-a antenna-strict-b antenna-strict-case
ANTENNA_DIR ?= $(BUILD)/antenna_strict
antenna-strict: antenna-strict-a antenna-strict-b antenna-strict-case
antenna-strict-a:
	flow/antenna_strict.sh $(FLOW_DIR)/results/ihp-sg13g2/pbc/base/6_final.gds pbc $(ANTENNA_DIR)/a
antenna-strict-b:
	flow/antenna_strict.sh $(FLOW_DIR)/results/ihp-sg13g2/pbc/b/6_final.gds pbc $(ANTENNA_DIR)/b

# the count must fail on a report with one item and on one that names no rule
antenna-strict-case:
	! $(or $(PYTHON_EXE),python3) flow/antenna_count.py tests/cases/antenna_one_item.lyrdb
	! $(or $(PYTHON_EXE),python3) flow/antenna_count.py tests/cases/antenna_no_rules.lyrdb
	@echo "antenna-strict-case: failed on the report with an item and on the one without rules, as it must"

# sign-off's DRC with the kit's extra rules on each revision's GDS, from a copy of its configuration with the switch on
# Outside CI and outside make signoff: a release run of over 10,000 cells leaves the extra rules out. With two jobs the
# extra rules run in one KLayout process on one core (9 to 10 GB; a run's processes reached 20 GB beside the main
# tables), so A's and B's fit side by side; with more jobs they are cut into several processes of 4 to 7 GB each.
.PHONY: drc-extra drc-extra-a drc-extra-b
DRC_EXTRA_DIR ?= $(BUILD)/drc_extra
DRC_EXTRA_JOBS ?= 2
DRC_EXTRA_CONFIG_a = $(SIGNOFF_CONFIG)
DRC_EXTRA_CONFIG_b = $(SIGNOFF_CONFIG_B)
drc-extra: drc-extra-a drc-extra-b
drc-extra-a drc-extra-b: drc-extra-%:
	mkdir -p $(DRC_EXTRA_DIR)/$*
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_CONFIG_$*) > $(DRC_EXTRA_DIR)/$*/$(notdir $(DRC_EXTRA_CONFIG_$*))
	grep -qx 'extra_rules = true' $(DRC_EXTRA_DIR)/$*/$(notdir $(DRC_EXTRA_CONFIG_$*))
	signoff run $(DRC_EXTRA_DIR)/$*/$(notdir $(DRC_EXTRA_CONFIG_$*)) -j $(DRC_EXTRA_JOBS) --only drc --out $(BUILD)/signoff/drc_extra_$*

# a GDS against the same revision's GDS from another build folder, record by record with the header dates left out,
# and the comparison's failing cases: a shape moved by one database unit, and a stream cut short
.PHONY: gds-compare gds-compare-case
GDS_COMPARE_CASE_DIR = $(BUILD)/gds_compare
gds-compare:
	@test -n "$(GDS_COMPARE_A)" -a -n "$(GDS_COMPARE_B)" || { echo "gds-compare: set GDS_COMPARE_A and GDS_COMPARE_B"; exit 1; }
	python3 flow/compare_gds.py $(GDS_COMPARE_A) $(GDS_COMPARE_B)

gds-compare-case:
	mkdir -p $(GDS_COMPARE_CASE_DIR)
	python3 tests/cases/gds_shift_xy.py $(ECO_A)/6_final.gds $(GDS_COMPARE_CASE_DIR)/shifted.gds
	head -c 1000000 $(ECO_A)/6_final.gds > $(GDS_COMPARE_CASE_DIR)/cut.gds
	python3 flow/compare_gds.py $(ECO_A)/6_final.gds $(GDS_COMPARE_CASE_DIR)/shifted.gds; test $$? -eq 1
	python3 flow/compare_gds.py $(ECO_A)/6_final.gds $(GDS_COMPARE_CASE_DIR)/cut.gds; test $$? -eq 2
	@echo "gds-compare-case: failed on the moved shape and on the cut stream, as it must"
