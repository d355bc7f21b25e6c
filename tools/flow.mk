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

# The parameters are kept in a file that changes only with them, so that a new value synthesizes again.
SYNTH_PARAMETER_FILE = $(SYNTH_DIR)/parameters.txt
$(SYNTH_PARAMETER_FILE): FORCE
	mkdir -p $(SYNTH_DIR)
	echo '$(SYNTH_PARAMETERS)' | cmp -s - $@ || echo '$(SYNTH_PARAMETERS)' > $@

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(wildcard rtl/*.sv) $(wildcard design.json) $(SYNTH_FILE_LIST) \
    $(SYNTH_PARAMETER_FILE)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(FLOW_PIN) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FILE_LIST) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

.PHONY: FORCE
FORCE:

# ORFS on laypnr, starting from the netlist above
# make gets -o on the copied netlist and SDC, so that it never runs its own synthesis; a new copy removes the
# database of the synthesis step instead, so that every later step is made again.
ORFS_WORK = $(abspath $(FLOW_DIR))
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/pbc/base
ORFS = $(FLOW_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/func.sdc
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc

# a stage's DEF for the open tools and sign-off
PLACED_DEF = $(FLOW_DIR)/3_place.def

# OpenROAD cannot read laypnr's database, so layouts leave the flow as DEF.
$(FLOW_DIR)/%.def: $(ORFS_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $< $(abspath $@) > $(FLOW_DIR)/write_$*.tcl
	$(FLOW_PIN) laypnr -exit $(FLOW_DIR)/write_$*.tcl

.PHONY: flow-synth flow-floorplan flow-place flow-placed-def flow-clean
flow-synth: $(ORFS_RESULTS)/1_2_yosys.v

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-place: flow-synth
	$(ORFS) place

flow-placed-def: flow-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PLACED_DEF)

flow-clean:
	$(ORFS) clean_all
