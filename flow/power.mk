# Clock gating power sizing of revision C

POWER_C_DIR ?= $(BUILD)/power_c
POWER_C_NETLIST ?= $(C_FLOW_DIR)/synth/pbc.v
POWER_A_NETLIST ?= $(ORFS_RESULTS)/6_final.v
POWER_A_INSTANCES ?= $(BUILD)/signoff/pbc/power/instances.tsv
POWER_TARGET_MW ?= 107
POWER_CPUS ?= 0-3
POWER_THREADS ?= 4
POWER_PIN = taskset -c $(POWER_CPUS)
POWER_PYTHON = $(or $(PYTHON_EXE),python3) -B
POWER_SIM = $(POWER_C_DIR)/sim

# the sign-off power check's workload run
POWER_BENCH = model/pbc_reference.sv tb/pbc_dram_model.sv tb/pbc_tb.sv
POWER_BENCH_ARGS = +test=workload +seed=1 +period_ns=8

# cell and SRAM models from the kit, in place
POWER_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_CELL_MODELS = $(POWER_SIM)/cells.v tb/unit/sg13g2_slgcp_1.sv \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
POWER_MODELS = $(POWER_CELL_MODELS) $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The C++ is compiled without optimization. The bench's test sequence becomes one very large coroutine that takes
# over 20 minutes at -O1, while the workload itself runs in under a minute at -O0.
POWER_VERILATE = verilator --binary --timing -j $(POWER_THREADS) --threads 1 --timescale 1ns/1ps \
  -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -DFUNCTIONAL --top-module pbc_power_probe \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

POWER_SIZING = $(POWER_PIN) $(POWER_PYTHON) flow/power_sizing.py --netlist-c $(POWER_C_NETLIST) \
  --netlist-a $(POWER_A_NETLIST) --models $(POWER_CELL_MODELS) --terms $(POWER_C_DIR)/probe/terms.tsv \
  --counts $(POWER_SIM)/counts.txt --target-mw $(POWER_TARGET_MW)

# Yosys builds functional models from the Liberty functions; the clock gate has none there and takes its own model.
$(POWER_SIM)/cells.v: $(POWER_LIBERTY)
	mkdir -p $(POWER_SIM)
	$(POWER_PIN) yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# inputs of the simulation
# C's netlist is read as it stands, so that this sizing never starts C's synthesis.
POWER_STAMP = $(POWER_C_DIR)/inputs.sha256
$(POWER_STAMP): FORCE
	@test -s $(POWER_C_NETLIST) || { echo "power: no netlist $(POWER_C_NETLIST)"; exit 1; }
	$(call write_stamp,sha256sum $(POWER_C_NETLIST) $(POWER_BENCH) tb/unit/sg13g2_slgcp_1.sv \
	  flow/power_probe.sv flow/power_probe.py flow/power_netlist.py)

# counters for every GATE net, SCE net and SRAM select of the netlist
$(POWER_C_DIR)/probe/power_terms.svh: $(POWER_STAMP) $(POWER_SIM)/cells.v
	$(POWER_PIN) $(POWER_PYTHON) flow/power_probe.py --netlist $(POWER_C_NETLIST) --models $(POWER_CELL_MODELS) \
	  --out $(POWER_C_DIR)/probe

$(POWER_SIM)/obj/Vpbc_power_probe: $(POWER_C_DIR)/probe/power_terms.svh
	@echo "power: building the workload simulation of $(POWER_C_NETLIST)"
	rm -rf $(POWER_SIM)/obj
	@start=$$(date +%s); \
	  $(POWER_PIN) $(POWER_VERILATE) --Mdir $(POWER_SIM)/obj -I$(POWER_C_DIR)/probe $(POWER_MODELS) \
	    $(POWER_C_NETLIST) $(POWER_BENCH) flow/power_probe.sv > $(POWER_SIM)/build.log 2>&1; status=$$?; \
	  echo "power: build exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { tail -20 $(POWER_SIM)/build.log; exit 1; }

# the workload, with the enable counts written at its end
$(POWER_SIM)/counts.txt: $(POWER_SIM)/obj/Vpbc_power_probe
	rm -f $@ $@.new
	@echo "power: running $(POWER_BENCH_ARGS)"
	@start=$$(date +%s); \
	  $(POWER_PIN) $< $(POWER_BENCH_ARGS) +power_counts=$@.new > $(POWER_SIM)/workload.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH|power probe)' $(POWER_SIM)/workload.log; \
	  echo "power: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_SIM)/workload.log && test -s $@.new || \
	    { echo "power: the workload did not pass, see $(POWER_SIM)/workload.log"; exit 1; }
	mv $@.new $@

.PHONY: power-sizing-c power-sizing-c-case

# groups, duties and estimate of revision C against A's power
power-sizing-c: $(POWER_SIM)/counts.txt
	@test -s $(POWER_A_INSTANCES) || { echo "power: no instance power $(POWER_A_INSTANCES)"; exit 1; }
	$(POWER_SIZING) --instances $(POWER_A_INSTANCES) --out $(POWER_C_DIR)

# The sizing must refuse A's instance power cut short in mid-line.
power-sizing-c-case: $(POWER_SIM)/counts.txt
	mkdir -p $(POWER_C_DIR)/case
	head -n 300000 $(POWER_A_INSTANCES) | head -c -40 > $(POWER_C_DIR)/case/instances.tsv
	! $(POWER_SIZING) --instances $(POWER_C_DIR)/case/instances.tsv --out $(POWER_C_DIR)/case \
	  > $(POWER_C_DIR)/case/sizing.log 2>&1
	grep "cannot read the instance line" $(POWER_C_DIR)/case/sizing.log
	@echo "power: the cut instance file fails as expected"

# Measured power of revisions A and C

POWER_C_INSTANCES ?= $(BUILD)/signoff/pbc_c/power/instances.tsv
POWER_C_FINAL ?= $(C_ORFS_RESULTS)/6_final.v
POWER_COMPARE_DIR = $(POWER_C_DIR)/compare
POWER_COMPARE = $(POWER_PIN) $(POWER_PYTHON) flow/power_compare.py --instances-a $(POWER_A_INSTANCES) \
  --netlist-a $(POWER_A_NETLIST) --netlist-c $(POWER_C_FINAL) --models $(POWER_CELL_MODELS)

# the sizing's duties and estimate, from its run just before
POWER_COMPARE_SIZING = --synthesized-c $(POWER_C_NETLIST) --terms $(POWER_C_DIR)/probe/terms.tsv \
  --counts $(POWER_SIM)/counts.txt --estimate $(POWER_C_DIR)/estimate.tsv

.PHONY: power-compare-c power-compare-c-case

# classes, units and gate groups of both revisions, and the estimate against the measurement
power-compare-c: power-sizing-c
	$(POWER_COMPARE) $(POWER_COMPARE_SIZING) --instances-c $(POWER_C_INSTANCES) --out $(POWER_COMPARE_DIR)

# The comparison must refuse C's instance power with one total doubled, as its parts no longer add up to it.
power-compare-c-case: $(POWER_SIM)/cells.v
	mkdir -p $(POWER_COMPARE_DIR)/case
	awk 'BEGIN { FS = OFS = "\t" } !done && $$1 ~ /clockgate/ { $$6 = 2 * $$6; done = 1 } { print }' \
	  $(POWER_C_INSTANCES) > $(POWER_COMPARE_DIR)/case/instances.tsv
	! $(POWER_COMPARE) --instances-c $(POWER_COMPARE_DIR)/case/instances.tsv --out $(POWER_COMPARE_DIR)/case \
	  > $(POWER_COMPARE_DIR)/case/compare.log 2>&1
	grep "add up to .*, not its total" $(POWER_COMPARE_DIR)/case/compare.log
	@echo "power: the instance file with a doubled total fails as expected"
