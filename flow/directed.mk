# Directed testbenches of pbc

DIRECTED_DIR ?= $(BUILD)/directed
DIRECTED_CPUS ?= 13-14
DIRECTED_PIN = taskset -c $(DIRECTED_CPUS)

# time limit of one simulation in seconds
DIRECTED_TIMEOUT ?= 120

# testbenches: module, sources beside the RTL, the line that the bench prints on a pass, and its failing case (the
# RTL file, the sed script that changes it, and the lines that the bench must print on the changed copy)
DIRECTED_BENCHES = control_write stray_read

directed_control_write_bench = pbc_control_write_tb
directed_control_write_sources =
directed_control_write_pass = ^PASS pbc_control_write_tb$$
directed_control_write_case_file = rtl/pbc_registers.sv
directed_control_write_case = tests/cases/directed_control_width.sed
directed_control_write_case_lines = 'error: enable with bit 1: CONTROL reads 00000001 after a write of 00000003,' \
  'error: bit 1 alone: STATUS.refused is 0 after a write of 00000002 to CONTROL,'

directed_stray_read_bench = pbc_stray_read_tb
directed_stray_read_sources = tb/pbc_dram_model.sv
directed_stray_read_pass = ^PASS pbc_stray_read_tb$$
directed_stray_read_case_file = rtl/pbc_dfi_read.sv
directed_stray_read_case = tests/cases/directed_read_outstanding.sed
directed_stray_read_case_lines = '^FAIL pbc_stray_read_tb: output 0 stopped'

# RTL files in the order of the design description
DIRECTED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The benches are built as the unit benches are, with the same kit models of the SRAMs and the clock gate.
# $(1) label, $(2) run folder, $(3) bench entry, $(4) RTL files
define directed_verilator
	@flow/unit_bench.sh "$(1)" $(2) '$(directed_$(3)_pass)' '$(UNIT_FAILURE_LINES)' $(DIRECTED_TIMEOUT) \
	  $(UNIT_VERILATE) --Mdir $(2)/obj --top-module $(directed_$(3)_bench) \
	  $(UNIT_MODELS) $(4) $(directed_$(3)_sources) tb/directed/$(directed_$(3)_bench).sv -- $(2)/obj/V$(directed_$(3)_bench)
endef

.PHONY: directed directed-case

# every bench on the RTL
directed:
	@echo "directed: $(words $(DIRECTED_BENCHES)) testbenches on the RTL, 2 at a time on CPUs $(DIRECTED_CPUS)"
	@test -n "$(DIRECTED_RTL)" || { echo "directed: no RTL files in design.json"; exit 1; }
	$(DIRECTED_PIN) $(MAKE) --no-print-directory -k -j 2 $(DIRECTED_BENCHES:%=directed-rtl-%)
	@echo "directed: $(words $(DIRECTED_BENCHES)) of $(words $(DIRECTED_BENCHES)) passed in $(DIRECTED_DIR)/rtl"

directed-rtl-%:
	$(call directed_verilator,$(directed_$*_bench) on the RTL,$(DIRECTED_DIR)/rtl/$*,$*,$(DIRECTED_RTL))

# every bench on a copy of its RTL file with the fix that it covers taken out; each must fail with its own line
directed-case:
	@echo "directed: $(words $(DIRECTED_BENCHES)) testbenches on changed RTL, each must fail"
	@test -n "$(DIRECTED_RTL)" || { echo "directed: no RTL files in design.json"; exit 1; }
	$(DIRECTED_PIN) $(MAKE) --no-print-directory -k -j 2 $(DIRECTED_BENCHES:%=directed-case-%)
	@echo "directed: $(words $(DIRECTED_BENCHES)) of $(words $(DIRECTED_BENCHES)) testbenches failed on their changed RTL, as they must"

directed-case-%:
	mkdir -p $(DIRECTED_DIR)/case/$*
	rm -f $(DIRECTED_DIR)/case/$*/run.log
	sed -f $(directed_$*_case) $(directed_$*_case_file) > $(DIRECTED_DIR)/case/$*/$(notdir $(directed_$*_case_file))
	@cmp -s $(directed_$*_case_file) $(DIRECTED_DIR)/case/$*/$(notdir $(directed_$*_case_file)) && \
	  { echo "directed: $(directed_$*_case) changed nothing in $(directed_$*_case_file)"; exit 1; }; true
	! $(MAKE) --no-print-directory directed-case-run-$*
	@for line in $(directed_$*_case_lines); do \
	  grep -q -E "$$line" $(DIRECTED_DIR)/case/$*/run.log || \
	    { echo "directed: no line matches '$$line' in $(DIRECTED_DIR)/case/$*/run.log"; exit 1; }; \
	done
	@echo "directed: $(directed_$*_bench) failed on $(directed_$*_case_file) changed by $(directed_$*_case), as it must"

directed-case-run-%:
	$(call directed_verilator,$(directed_$*_bench) on the changed copy,$(DIRECTED_DIR)/case/$*,$*,$(patsubst $(directed_$*_case_file),$(DIRECTED_DIR)/case/$*/$(notdir $(directed_$*_case_file)),$(DIRECTED_RTL)))

# T_REFI limit of the interface specification: random timing settings and packet patterns with T_REFI 0 to 4
# clocks above the limit must all deliver their packets, and the example setting with T_REFI one clock above
# T_RFC plus the closing time must stop. The bench is built at -O1, because the check is many short runs of the
# whole block.
REFRESH_LIMIT_DIR ?= $(BUILD)/refresh_limit
REFRESH_LIMIT_SEEDS ?= 5000
REFRESH_LIMIT_JOBS ?= 14
REFRESH_LIMIT_VERILATE = $(subst -O0,-O1,$(UNIT_VERILATE))
REFRESH_LIMIT_BENCH = $(REFRESH_LIMIT_DIR)/obj/Vpbc_refresh_limit_tb

.PHONY: refresh-limit refresh-limit-case

$(REFRESH_LIMIT_BENCH): tb/directed/pbc_refresh_limit_tb.sv tb/pbc_dram_model.sv $(DIRECTED_RTL)
	@echo "refresh-limit: building the bench in $(REFRESH_LIMIT_DIR)"
	mkdir -p $(REFRESH_LIMIT_DIR)
	$(REFRESH_LIMIT_VERILATE) --Mdir $(REFRESH_LIMIT_DIR)/obj --top-module pbc_refresh_limit_tb $(UNIT_MODELS) \
	  $(DIRECTED_RTL) tb/pbc_dram_model.sv tb/directed/pbc_refresh_limit_tb.sv > $(REFRESH_LIMIT_DIR)/build.log 2>&1

refresh-limit: $(REFRESH_LIMIT_BENCH)
	@echo "refresh-limit: $(REFRESH_LIMIT_SEEDS) random settings, $(REFRESH_LIMIT_JOBS) at a time"
	@flow/refresh_limit.sh $(REFRESH_LIMIT_BENCH) $(REFRESH_LIMIT_DIR)/sweep $(REFRESH_LIMIT_SEEDS) $(REFRESH_LIMIT_JOBS)

refresh-limit-case: $(REFRESH_LIMIT_BENCH)
	@echo "refresh-limit: the example setting at T_REFI 100 must stop"
	mkdir -p $(REFRESH_LIMIT_DIR)/case
	! $(REFRESH_LIMIT_BENCH) +setting=example +seed=1 +offset=-148 > $(REFRESH_LIMIT_DIR)/case/run.log 2>&1
	@grep -q -E '^FAIL pbc_refresh_limit_tb: traffic stopped: 0 of 12 packets' $(REFRESH_LIMIT_DIR)/case/run.log || \
	  { echo "refresh-limit: the example setting did not stop as it must, see $(REFRESH_LIMIT_DIR)/case/run.log"; exit 1; }
	@grep -q -E 'T_REFI 100 ' $(REFRESH_LIMIT_DIR)/case/run.log || \
	  { echo "refresh-limit: the example setting did not run at T_REFI 100"; exit 1; }
	@echo "refresh-limit: the example setting stopped at T_REFI 100, as it must"
