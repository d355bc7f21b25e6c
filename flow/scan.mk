# Scan shift simulation

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(ORFS_RESULTS)/6_final.v
SCAN_CHAINS ?= $(ORFS_RESULTS)/scan_chains.txt
SCAN_SIM = $(SCAN_DIR)/sim
SCAN_BUILD_THREADS ?= 4

# cell and SRAM models from the kit, in place
SCAN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS = $(SCAN_SIM)/cells.v tb/unit/sg13g2_slgcp_1.sv \
  $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The netlist is compiled with light C++ optimization, since the build takes most of the time. Lint and style
# warnings are left out for the kit's models and the generated cell models.
SCAN_VERILATE = verilator --binary --timing -j $(SCAN_BUILD_THREADS) --threads 1 --timescale 1ns/1ps \
  -Wno-lint -Wno-style -DFUNCTIONAL --top-module pbc_scan_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# Yosys builds functional models from the Liberty functions; the clock gate has none there and takes its own model.
$(SCAN_SIM)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(SCAN_SIM)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# netlist with one chain cut
$(SCAN_SIM)/cut/netlist.v: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/cases/scan_cut_chain.tcl
	mkdir -p $(dir $@)
	tclsh tests/cases/scan_cut_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $@

$(SCAN_SIM)/final/Vpbc_scan_tb: $(SCAN_NETLIST) $(SCAN_MODELS) tb/scan/pbc_scan_tb.sv
	@echo "scan flush: building $(SCAN_NETLIST)"
	$(SCAN_VERILATE) --Mdir $(dir $@) $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan/pbc_scan_tb.sv > $(SCAN_SIM)/final.build.log

$(SCAN_SIM)/cut/Vpbc_scan_tb: $(SCAN_SIM)/cut/netlist.v $(SCAN_MODELS) tb/scan/pbc_scan_tb.sv
	@echo "scan flush: building the netlist with a cut chain"
	$(SCAN_VERILATE) --Mdir $(dir $@) $(SCAN_MODELS) $(SCAN_SIM)/cut/netlist.v tb/scan/pbc_scan_tb.sv \
	  > $(SCAN_SIM)/cut.build.log

.PHONY: scan-flush scan-flush-case

# flush every chain of the netlist
scan-flush: $(SCAN_SIM)/final/Vpbc_scan_tb
	$< +chain_list=$(SCAN_CHAINS) 2>&1 | tee $(SCAN_SIM)/final.log
	grep -q "SCAN FLUSH PASS" $(SCAN_SIM)/final.log

# the flush must fail on the cut chain, and only there
scan-flush-case: $(SCAN_SIM)/cut/Vpbc_scan_tb
	! $< +chain_list=$(SCAN_CHAINS) > $(SCAN_SIM)/cut.log 2>&1
	grep "chain  5," $(SCAN_SIM)/cut.log
	grep -q "SCAN FLUSH FAIL: 1 of 17 chains broken" $(SCAN_SIM)/cut.log
	@echo "scan flush: the cut chain fails as expected"
