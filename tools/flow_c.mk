# Revision C of pbc: synthesis with clock gates, and its own layout on revision A's floorplan

# C has a flow folder of its own, so that revision A's synthesis, stamps and databases stay as they are.
C_FLOW_DIR ?= build/flow_c
C_FLOW_THREADS ?= $(FLOW_THREADS)
C_FLOW_CPUS ?= 0-$(shell expr $(C_FLOW_THREADS) - 1)
C_FLOW_PIN ?= taskset -c $(C_FLOW_CPUS)

# synthesis
C_SYNTH_DIR = $(C_FLOW_DIR)/synth
C_SYNTH_NETLIST = $(C_SYNTH_DIR)/pbc.v

# synthesis inputs: sources, constraints, script, the file list and top of design.json
C_SYNTH_STAMP = $(C_SYNTH_DIR)/inputs.sha256
$(C_SYNTH_STAMP): FORCE
	$(call write_stamp,{ sha256sum tools/synth_c.tcl constraints/func.sdc constraints/func_c.sdc $(sort $(wildcard rtl/*.sv)); \
	  python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], d["files"], d.get("defines"))'; })

$(C_SYNTH_NETLIST): $(C_SYNTH_STAMP)
	mkdir -p $(C_SYNTH_DIR)
	rm -f $@
	$(C_FLOW_PIN) gatesyn tools/synth_c.tcl $(C_SYNTH_DIR) 2>&1 | tee $(C_SYNTH_DIR)/synth.log
	test -s $@

# ORFS on laypnr as for revision A, with C's configuration and its own work folder
C_ORFS_WORK = $(abspath $(C_FLOW_DIR))
C_ORFS_RESULTS = $(C_ORFS_WORK)/results/ihp-sg13g2/pbc/c
C_ORFS_LOGS = $(C_ORFS_WORK)/logs/ihp-sg13g2/pbc/c
C_ORFS = $(C_FLOW_PIN) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config_c.mk) WORK_HOME=$(C_ORFS_WORK) FLOW_VARIANT=c \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(C_FLOW_THREADS) PNR_AIM=1 \
  SYNTH_NETLIST_FILES=$(abspath $(C_SYNTH_NETLIST)) \
  -o $(C_ORFS_RESULTS)/1_2_yosys.v -o $(C_ORFS_RESULTS)/1_2_yosys.sdc

# netlist and constraints for the flow
# The flow's SDC is revision A's functional constraints, C's additions and the flow's own, in one file.
C_FLOW_STAMP = $(C_FLOW_DIR)/stamps/inputs.sha256
$(C_FLOW_STAMP): $(C_SYNTH_NETLIST) FORCE
	$(call write_stamp,sha256sum $(C_SYNTH_NETLIST) constraints/func.sdc constraints/func_c.sdc flow/flow.sdc \
	  flow/config.mk flow/config_c.mk)

$(C_ORFS_RESULTS)/1_2_yosys.v: $(C_FLOW_STAMP)
	mkdir -p $(C_ORFS_RESULTS)
	cp $(C_SYNTH_NETLIST) $(C_ORFS_RESULTS)/1_2_yosys.v
	{ cat constraints/func.sdc; grep -v '^source constraints/func.sdc$$' constraints/func_c.sdc; cat flow/flow.sdc; } \
	  > $(C_ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(C_ORFS_RESULTS)/1_synth.odb $(C_ORFS_RESULTS)/1_synth.sdc

# stage scripts, by the first step that they change, as for revision A
C_FLOW_STAGE_SCRIPTS = \
  2_1_floorplan:flow/floorplan.tcl,flow/pins.tcl,flow/pdn.tcl,flow/scan_swap.tcl,flow/clock_gates_c.tcl \
  3_3_place_gp:flow/scan_stitch.tcl,flow/scan_stitch_c.tcl \
  3_4_place_resized:flow/pre_resize.tcl,flow/reset_tree.tcl,flow/pre_resize_c.tcl,flow/scan_enable_reach.tcl \
  4_1_cts:flow/post_cts.tcl,flow/post_cts_c.tcl,flow/scan_enable_reach.tcl \
  5_1_grt:flow/fastroute.tcl \
  5_2_route:tools/post_detail_route.tcl,flow/extract.tcl \
  6_report:flow/final_report.tcl,flow/extract.tcl

.PHONY: flow-c-stages flow-c-synth flow-c-place flow-c-cts flow-c-route flow-c-finish flow-c-placed-def
flow-c-stages: $(C_ORFS_RESULTS)/1_2_yosys.v
	@mkdir -p $(C_FLOW_DIR)/stamps
	@for entry in $(C_FLOW_STAGE_SCRIPTS); do \
	  stage=$${entry%%:*}; files=$$(echo $${entry#*:} | tr , ' '); \
	  stamp=$(C_FLOW_DIR)/stamps/$$stage.sha256; \
	  sha256sum $$files > $$stamp.new; \
	  if cmp -s $$stamp.new $$stamp; then rm $$stamp.new; \
	  else echo "flow c: scripts of $$stage changed"; rm -f $(C_ORFS_RESULTS)/$$stage.odb $(C_ORFS_LOGS)/$$stage.log; mv $$stamp.new $$stamp; fi; \
	done

flow-c-synth: $(C_ORFS_RESULTS)/1_2_yosys.v

flow-c-place: flow-c-stages
	$(C_ORFS) place

flow-c-cts: flow-c-stages
	$(C_ORFS) cts

flow-c-route: flow-c-stages
	$(C_ORFS) route

flow-c-finish: flow-c-stages
	$(C_ORFS) finish

# the placed layout as DEF, for the open tools and sign-off's early run; the final report writes 6_final.def
C_PLACED_DEF = $(C_FLOW_DIR)/3_place.def

$(C_PLACED_DEF): $(C_ORFS_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\n' $< $(abspath $@) > $(C_FLOW_DIR)/write_3_place.tcl
	$(C_FLOW_PIN) laypnr -exit $(C_FLOW_DIR)/write_3_place.tcl

flow-c-placed-def: flow-c-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(C_PLACED_DEF)

