# Unit netlists of revision C and their testbenches

# Synthesis runs one unit at a time on all of the unit threads.
UNIT_SYNTH_THREADS ?= 4

# one unit alone as the top, with revision C's settings
define unit_synthesis_rule
$(UNIT_NETLIST_DIR)/$(1)/$(call unit_netlist_module,$(1)).v: tools/synth_unit_c.tcl constraints/unit_c.sdc flow/unit.mk \
  $(call unit_netlist_sources,$(1))
	@echo "unit-c: synthesizing $(call unit_netlist_module,$(1)) $(call unit_netlist_parameters,$(1))"
	mkdir -p $$(dir $$@)
	rm -f $$@
	printf '%s\n' $(call unit_netlist_sources,$(1)) > $$(dir $$@)files.txt
	$$(UNIT_PIN) gatesyn tools/synth_unit_c.tcl $$(dir $$@) $(call unit_netlist_module,$(1)) $$(dir $$@)files.txt \
	  $$(UNIT_SYNTH_THREADS) $(call unit_netlist_parameters,$(1)) > $$(dir $$@)synth.log 2>&1 || \
	  { tail -20 $$(dir $$@)synth.log; exit 1; }
	test -s $$@
endef

$(foreach netlist,$(UNIT_NETLISTS),$(eval $(call unit_synthesis_rule,$(netlist))))

UNIT_C_NETLISTS = $(foreach netlist,$(UNIT_NETLISTS),$(UNIT_NETLIST_DIR)/$(netlist)/$(call unit_netlist_module,$(netlist)).v)

# Poppy runs the netlists, one thread each, with the registers starting at 0 as in Verilator.
# The benches hold reset from time 0, so no reset edge ever comes, and the cell models reset only on an edge. From x,
# the queue's registers behind gates that stay shut in reset keep x until they load, and the bench fails on it.
UNIT_C_SIMULATE = poppy sim --timescale 1ns/1ps -DFUNCTIONAL --x-initial 0 --threads 1 --build-threads 1
UNIT_C_FAILURE_LINES = ERROR|FATAL|FAIL

.PHONY: unit-c unit-c-netlists

# clock gates of each netlist: instances of the gate cell, and synthesis's own count by module (SEQ-011)
# The scheduler's windows hold one RTL clock gate each beside those that synthesis puts in.
unit-c-netlists: $(UNIT_C_NETLISTS)
	@for entry in $(foreach netlist,$(UNIT_NETLISTS),$(netlist):$(call unit_netlist_module,$(netlist))); do \
	  folder=$(UNIT_NETLIST_DIR)/$${entry%%:*}; \
	  cells=$$(grep -o 'FLOW-040\] [0-9]* cells' $$folder/synth.log | grep -o '[0-9]* cells'); \
	  gates=$$(grep -c '^ *sg13g2_slgcp_1 ' $$folder/$${entry#*:}.v); \
	  echo "unit-c: $${entry%%:*}: $$cells, $$gates sg13g2_slgcp_1 instances"; \
	  grep 'SEQ-011' $$folder/synth.log | sed 's/^/unit-c:   /'; \
	done

# every unit bench on its netlists
unit-c: unit-c-netlists $(UNIT_CELLS) $(UNIT_NETLISTS:%=$(UNIT_NETLIST_DIR)/%/simulation.v)
	@echo "unit-c: $(words $(UNIT_GATE_BENCHES)) testbenches on netlists, $(UNIT_JOBS) at a time on CPUs $(UNIT_CPUS)"
	@echo "unit-c: pbc_dram_model_tb has no netlist, since it checks the testbench's DRAM model"
	@rm -f $(UNIT_GATE_BENCHES:%=$(UNIT_DIR)/c_runs/%/verdict)
	-@$(UNIT_PIN) $(MAKE) --no-print-directory -k -j $(UNIT_JOBS) $(UNIT_GATE_BENCHES:%=unit-c-run-%)
	$(call unit_summary,$(UNIT_DIR)/c_runs,$(UNIT_GATE_BENCHES))

unit-c-run-%:
	@flow/unit_bench.sh "$(strip $(unit_$*_bench) $(unit_$*_parameters)) on $(unit_$*_netlists:%=%.v)" \
	  $(UNIT_DIR)/c_runs/$* '$(unit_$*_pass)' '$(UNIT_C_FAILURE_LINES)' $(UNIT_GATE_TIMEOUT) -- \
	  $(UNIT_C_SIMULATE) --top $(unit_$*_bench) $(addprefix -G ,$(unit_$*_parameters)) \
	  $(call unit_gate_sources,$*) tb/unit/$(unit_$*_bench).sv
