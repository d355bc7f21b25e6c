# Synthesis and layout tools of pbc

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_PIN ?= taskset -c 0-$(shell expr $(FLOW_THREADS) - 1)

# synthesis
SYNTH_DIR = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/pbc.v
SYNTH_FILE_LIST ?=
# top-level parameters for a sizing run, for example WINDOW_DEPTH=12; empty takes the RTL's
SYNTH_PARAMETERS ?=
export SYNTH_PARAMETERS

# Stages are made again when the content of their inputs changes, not their dates, since a new checkout dates every
# file anew. Each stamp holds the checksums of its inputs and is rewritten only when these differ.
define write_stamp
	mkdir -p $(dir $@)
	$(1) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis inputs: sources, constraints, script, the file list and top of design.json, parameters
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256
$(SYNTH_STAMP): FORCE
	$(call write_stamp,{ sha256sum tools/synth.tcl constraints/func.sdc $(sort $(wildcard rtl/*.sv)) $(SYNTH_FILE_LIST); \
	  python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], d["files"], d.get("defines"))'; \
	  echo '$(SYNTH_PARAMETERS)'; })

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(FLOW_PIN) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FILE_LIST) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

.PHONY: FORCE
FORCE:

# ORFS on laypnr, starting from the netlist above
# make gets -o on the copied netlist and SDC, so that it never runs its own synthesis; a new copy removes the
# database of the synthesis step instead, so that every later step is made again. ORFS's own make runs one job at a
# time, since some of its results are written as side effects that a parallel make looks for too early.
ORFS_WORK = $(abspath $(FLOW_DIR))
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/pbc/base
ORFS_LOGS = $(ORFS_WORK)/logs/ihp-sg13g2/pbc/base
ORFS = $(FLOW_PIN) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) PNR_AIM=1 \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# netlist and constraints for the flow
FLOW_STAMP = $(FLOW_DIR)/stamps/inputs.sha256
$(FLOW_STAMP): $(SYNTH_NETLIST) FORCE
	$(call write_stamp,sha256sum $(SYNTH_NETLIST) constraints/func.sdc flow/flow.sdc flow/config.mk tools/flow.mk)

$(ORFS_RESULTS)/1_2_yosys.v: $(FLOW_STAMP)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cat constraints/func.sdc flow/flow.sdc > $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc

# stage scripts, by the first step that they change
# A changed script removes that step's database and log, so the flow starts again from its stage and makes every later one.
FLOW_STAGE_SCRIPTS = \
  2_1_floorplan:flow/floorplan.tcl,flow/pins.tcl,flow/pdn.tcl,flow/scan_swap.tcl \
  3_3_place_gp:$(subst $(space),$(comma),$(wildcard flow/scan_stitch.tcl)) \
  3_4_place_resized:flow/pre_resize.tcl,flow/reset_tree.tcl \
  4_1_cts:$(subst $(space),$(comma),$(wildcard flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clock.tcl)) \
  5_1_grt:$(subst $(space),$(comma),$(wildcard flow/fastroute.tcl flow/pre_global_route.tcl)) \
  5_2_route:$(subst $(space),$(comma),$(wildcard flow/pre_detail_route.tcl tools/post_detail_route.tcl flow/extract.tcl)) \
  6_report:flow/final_report.tcl,flow/extract.tcl
space := $(subst ,, )
comma := ,

.PHONY: flow-stages
flow-stages: $(ORFS_RESULTS)/1_2_yosys.v
	@mkdir -p $(FLOW_DIR)/stamps
	@for entry in $(FLOW_STAGE_SCRIPTS); do \
	  stage=$${entry%%:*}; files=$$(echo $${entry#*:} | tr , ' '); \
	  stamp=$(FLOW_DIR)/stamps/$$stage.sha256; \
	  if [ -n "$$files" ]; then sha256sum $$files; fi > $$stamp.new; \
	  if cmp -s $$stamp.new $$stamp; then rm $$stamp.new; \
	  else echo "flow: scripts of $$stage changed"; rm -f $(ORFS_RESULTS)/$$stage.odb $(ORFS_LOGS)/$$stage.log; mv $$stamp.new $$stamp; fi; \
	done

# a stage's DEF for the open tools and sign-off
PLACED_DEF = $(FLOW_DIR)/3_place.def

# OpenROAD cannot read laypnr's database, so layouts leave the flow as DEF.
$(FLOW_DIR)/%.def: $(ORFS_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $< $(abspath $@) > $(FLOW_DIR)/write_$*.tcl
	$(FLOW_PIN) laypnr -exit $(FLOW_DIR)/write_$*.tcl

.PHONY: flow-synth flow-stages flow-floorplan flow-place flow-placed-def flow-cts flow-route flow-finish flow-final-def flow-clean
flow-synth: $(ORFS_RESULTS)/1_2_yosys.v

flow-floorplan: flow-stages
	$(ORFS) floorplan

flow-place: flow-stages
	$(ORFS) place

flow-placed-def: flow-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PLACED_DEF)

flow-cts: flow-stages
	$(ORFS) cts

flow-route: flow-stages
	$(ORFS) route

flow-finish: flow-stages
	$(ORFS) finish

FINAL_DEF = $(FLOW_DIR)/6_final.def
flow-final-def: flow-finish
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FINAL_DEF)

flow-clean:
	$(ORFS) clean_all
