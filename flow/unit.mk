# Unit testbenches

UNIT_DIR ?= $(BUILD)/unit
UNIT_CPUS ?= 4-7
UNIT_JOBS ?= 4
UNIT_PIN = taskset -c $(UNIT_CPUS)

# time limits of one simulation in seconds
UNIT_TIMEOUT ?= 600
UNIT_GATE_TIMEOUT ?= 3600

# testbenches: module, sources below it, netlists of revision C, top-level parameters, and the line that the bench
# prints on a pass
# pbc_dram_model_tb checks the testbench's own DRAM model and no RTL, so it has no netlist. The scheduler bench runs
# at its own WINDOW_DEPTH of 16 and at the 11 that pbc passes down.
UNIT_BENCHES = secded dfi_write dfi_read ingress queue reorder scheduler scheduler_depth11 dram_model

unit_secded_bench = pbc_secded_tb
unit_secded_sources = rtl/pbc_pkg.sv rtl/pbc_secded_decode.sv rtl/pbc_secded_encode.sv
unit_secded_netlists = pbc_secded_encode pbc_secded_decode
unit_secded_pass = ^PASS pbc_secded_tb$$

unit_dfi_write_bench = pbc_dfi_write_tb
unit_dfi_write_sources = rtl/pbc_pkg.sv rtl/pbc_dfi_write.sv rtl/pbc_secded_encode.sv
unit_dfi_write_netlists = pbc_dfi_write
unit_dfi_write_pass = ^PASS pbc_dfi_write_tb:

unit_dfi_read_bench = pbc_dfi_read_tb
unit_dfi_read_sources = rtl/pbc_pkg.sv rtl/pbc_dfi_read.sv rtl/pbc_secded_decode.sv rtl/pbc_secded_encode.sv
unit_dfi_read_netlists = pbc_dfi_read
unit_dfi_read_pass = ^PASS pbc_dfi_read_tb$$

unit_ingress_bench = pbc_ingress_tb
unit_ingress_sources = rtl/pbc_pkg.sv rtl/pbc_ingress.sv
unit_ingress_netlists = pbc_ingress
unit_ingress_pass = ^PASS pbc_ingress_tb:

unit_queue_bench = pbc_queue_tb
unit_queue_sources = rtl/pbc_pkg.sv rtl/pbc_queue.sv rtl/pbc_read_requester.sv rtl/pbc_write_walker.sv
unit_queue_netlists = pbc_queue
unit_queue_pass = ^[1-9][0-9]* passed, 0 failed$$

unit_reorder_bench = pbc_reorder_tb
unit_reorder_sources = rtl/pbc_pkg.sv rtl/pbc_egress_buffer.sv rtl/pbc_reorder.sv rtl/pbc_sram_512x32.sv
unit_reorder_netlists = pbc_reorder
unit_reorder_pass = ^PASS pbc_reorder_tb$$

unit_scheduler_bench = pbc_scheduler_tb
unit_scheduler_sources = rtl/pbc_pkg.sv rtl/pbc_clock_gate.sv rtl/pbc_ddr2_init.sv rtl/pbc_pending_control.sv \
  rtl/pbc_scheduler.sv rtl/pbc_scheduler_command.sv rtl/pbc_scheduler_refresh.sv rtl/pbc_scheduler_select.sv \
  rtl/pbc_scheduler_timer.sv rtl/pbc_sram_256x32.sv rtl/pbc_window.sv
unit_scheduler_netlists = pbc_scheduler
unit_scheduler_pass = ^[1-9][0-9]* passed, 0 failed$$

unit_scheduler_depth11_bench = pbc_scheduler_tb
unit_scheduler_depth11_sources = $(unit_scheduler_sources)
unit_scheduler_depth11_netlists = pbc_scheduler_depth11
unit_scheduler_depth11_parameters = WINDOW_DEPTH=11
unit_scheduler_depth11_pass = $(unit_scheduler_pass)

unit_dram_model_bench = pbc_dram_model_tb
unit_dram_model_sources = tb/pbc_dram_model.sv
unit_dram_model_pass = ^pbc_dram_model_tb: PASS,

# netlists: module, then the top-level parameters it is synthesized with; a netlist without an entry is its module
unit_netlist_pbc_scheduler = pbc_scheduler WINDOW_DEPTH=16
unit_netlist_pbc_scheduler_depth11 = pbc_scheduler WINDOW_DEPTH=11

UNIT_NETLISTS = $(foreach bench,$(UNIT_BENCHES),$(unit_$(bench)_netlists))
unit_netlist_module = $(firstword $(or $(unit_netlist_$(1)),$(1)))
unit_netlist_parameters = $(wordlist 2,$(words $(unit_netlist_$(1))),$(unit_netlist_$(1)))
unit_netlist_sources = $(unit_$(firstword $(foreach bench,$(UNIT_BENCHES),$(if $(filter $(1),$(unit_$(bench)_netlists)),$(bench))))_sources)

# kit models: the SRAMs, the clock gate, and the cells that Yosys builds from the typical Liberty's functions
UNIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS = tb/unit/sg13g2_slgcp_1.sv \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
UNIT_CELLS = $(UNIT_DIR)/cells.v
UNIT_NETLIST_DIR = $(UNIT_DIR)/c

# Each build takes one thread, and as many builds run side by side as UNIT_JOBS allows. The C++ is compiled without
# optimization, because the benches' long test sequences take the compiler far longer than the runs take (the queue
# bench on its netlist built in 1,160 s at -O1 and ran in 7 s, against 210 s and 40 s at -O0).
UNIT_VERILATE = verilator --binary --timing -j 1 --threads 1 --timescale 1ns/1ps \
  -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -DFUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
UNIT_FAILURE_LINES = %Error|%Fatal|FAIL

# Build and run one bench in Verilator.
# $(1) label, $(2) run folder, $(3) bench entry, $(4) time limit, $(5) sources
define unit_verilator
	@flow/unit_bench.sh "$(1)" $(2) '$(unit_$(3)_pass)' '$(UNIT_FAILURE_LINES)' $(4) \
	  $(UNIT_VERILATE) --Mdir $(2)/obj --top-module $(unit_$(3)_bench) $(addprefix -G,$(unit_$(3)_parameters)) \
	  $(5) tb/unit/$(unit_$(3)_bench).sv -- $(2)/obj/V$(unit_$(3)_bench)
endef

# Print each run's verdict and times, and fail where a run failed or left no verdict.
# $(1) folder of the runs, $(2) runs
define unit_summary
	@failed=0; \
	  for run in $(2); do \
	    verdict=$$(cat $(1)/$$run/verdict 2>/dev/null || echo "FAIL: no verdict"); \
	    seconds=$$(cat $(1)/$$run/seconds 2>/dev/null || echo "- -"); \
	    printf '  %-18s %-5s build %4s s  run %4s s\n' $$run "$${verdict%%:*}" $$seconds; \
	    test "$${verdict%%:*}" = PASS || failed=$$((failed + 1)); \
	  done; \
	  echo "unit: $$failed of $(words $(2)) failed in $(1)"; \
	  test $$failed -eq 0
endef

# Yosys builds functional models from the Liberty functions; the clock gate has none there and takes its own model.
$(UNIT_CELLS): $(UNIT_LIBERTY)
	mkdir -p $(dir $@)
	$(UNIT_PIN) yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# netlists with the parameters that the benches pass down
$(foreach netlist,$(UNIT_NETLISTS),$(eval \
  $(UNIT_NETLIST_DIR)/$(netlist)/simulation.v: $(UNIT_NETLIST_DIR)/$(netlist)/$(call unit_netlist_module,$(netlist)).v))

$(UNIT_NETLIST_DIR)/%/simulation.v: flow/unit_parameters.awk
	@test -s $(UNIT_NETLIST_DIR)/$*/$(call unit_netlist_module,$*).v || \
	  { echo "unit: no netlist $(UNIT_NETLIST_DIR)/$*/$(call unit_netlist_module,$*).v"; exit 1; }
	awk -v parameters="$(call unit_netlist_parameters,$*)" -f flow/unit_parameters.awk \
	  $(UNIT_NETLIST_DIR)/$*/$(call unit_netlist_module,$*).v > $@

.PHONY: unit unit-gates unit-case unit-case-run

# every bench on the RTL
unit:
	@echo "unit: $(words $(UNIT_BENCHES)) testbenches on the RTL, $(UNIT_JOBS) at a time on CPUs $(UNIT_CPUS)"
	@echo "unit: pbc_dram_model_tb checks the testbench's DRAM model (tb/pbc_dram_model.sv), not the RTL"
	@rm -f $(UNIT_BENCHES:%=$(UNIT_DIR)/rtl/%/verdict)
	-@$(UNIT_PIN) $(MAKE) --no-print-directory -k -j $(UNIT_JOBS) $(UNIT_BENCHES:%=unit-rtl-%)
	$(call unit_summary,$(UNIT_DIR)/rtl,$(UNIT_BENCHES))

unit-rtl-%:
	$(call unit_verilator,$(strip $(unit_$*_bench) $(unit_$*_parameters)) on $(if $(unit_$*_netlists),the RTL,the DRAM model),$(UNIT_DIR)/rtl/$*,$*,$(UNIT_TIMEOUT),$(UNIT_MODELS) $(unit_$*_sources))

# every bench with a netlist on the netlists of revision C, in Verilator
# Verilator 5.046 lets the flops of a netlist see a bench's nonblocking write after @(posedge clock) within that same
# edge, but its clock gates not, so benches that drive on the rising edge see the netlist skip a cycle. make unit-c
# runs these netlists in another simulator for that reason.
UNIT_GATE_BENCHES = $(foreach bench,$(UNIT_BENCHES),$(if $(unit_$(bench)_netlists),$(bench)))
UNIT_GATE_MODELS = $(UNIT_CELLS) $(UNIT_MODELS)
unit_gate_sources = $(UNIT_GATE_MODELS) $(unit_$(1)_netlists:%=$(UNIT_NETLIST_DIR)/%/simulation.v)

unit-gates: $(UNIT_CELLS) $(UNIT_NETLISTS:%=$(UNIT_NETLIST_DIR)/%/simulation.v)
	@echo "unit: $(words $(UNIT_GATE_BENCHES)) testbenches on netlists in Verilator, $(UNIT_JOBS) at a time on CPUs $(UNIT_CPUS)"
	@rm -f $(UNIT_GATE_BENCHES:%=$(UNIT_DIR)/gates/%/verdict)
	-@$(UNIT_PIN) $(MAKE) --no-print-directory -k -j $(UNIT_JOBS) $(UNIT_GATE_BENCHES:%=unit-gates-%)
	$(call unit_summary,$(UNIT_DIR)/gates,$(UNIT_GATE_BENCHES))

unit-gates-%:
	$(call unit_verilator,$(strip $(unit_$*_bench) $(unit_$*_parameters)) on $(unit_$*_netlists:%=%.v),$(UNIT_DIR)/gates/$*,$*,$(UNIT_GATE_TIMEOUT),$(call unit_gate_sources,$*))

# the DFI read bench on a copy of its unit whose header check ignores disagreeing halves; it must fail
# The bench prints its FAIL line and still exits 0, so this also shows that the verdict reads the log.
UNIT_CASE_DIR = $(UNIT_DIR)/case
unit-case:
	mkdir -p $(UNIT_CASE_DIR)
	sed -f tests/cases/unit_header_halves.sed rtl/pbc_dfi_read.sv > $(UNIT_CASE_DIR)/pbc_dfi_read.sv
	@cmp -s rtl/pbc_dfi_read.sv $(UNIT_CASE_DIR)/pbc_dfi_read.sv && { echo "unit: the case changed nothing"; exit 1; }; true
	! $(UNIT_PIN) $(MAKE) --no-print-directory unit-case-run
	grep -q '^FAIL: \[[0-9]*\] FAIL header slot [0-9]* good 1, expected slot [0-9]* good 0' $(UNIT_CASE_DIR)/dfi_read/verdict
	@echo "unit: the changed header check failed, as it must"

unit-case-run:
	$(call unit_verilator,$(unit_dfi_read_bench) on the changed copy,$(UNIT_CASE_DIR)/dfi_read,dfi_read,$(UNIT_TIMEOUT),$(UNIT_MODELS) $(filter-out rtl/pbc_dfi_read.sv,$(unit_dfi_read_sources)) $(UNIT_CASE_DIR)/pbc_dfi_read.sv)
