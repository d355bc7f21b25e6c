# Four-state simulation of a netlist

# netlist to simulate, by default the flow's last one
GATE_NETLIST ?= $(ORFS_RESULTS)/6_final.v
GATE_DIR = build/gate
GATE_SEED ?= 1
GATE_THREADS ?= 4

# kit models, read in place
GATE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS = $(GATE_CELLS)/sg13g2_udp.v $(GATE_CELLS)/sg13g2_stdcell.v \
  $(GATE_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(GATE_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(GATE_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

GATE_BENCH = tb/gate/pbc_gate_tb.sv

# Simulate a netlist with the bench and expect a verdict.
# Cells run without their specify blocks and the SRAMs as their FUNCTIONAL model, so that nothing has a delay.
# $(1) run folder, $(2) netlist, $(3) sed script that edits the netlist, or empty, $(4) PASS or FAIL
define gate_sim
	rm -rf $(1)
	mkdir -p $(1)

	@test -s $(2) || { echo "gate: no netlist $(2)"; exit 1; }
	$(if $(3),@echo "gate: $(2) edited by $(3)")
	$(if $(3),sed -f $(3) $(2) > $(1)/pbc.v)
	$(if $(3),@cmp -s $(2) $(1)/pbc.v && { echo "gate: $(3) changed nothing"; exit 1; }; true)

	@echo "gate: file list for $(if $(3),$(1)/pbc.v,$(2))"
	@{ \
	  echo "-nospecify"; \
	  echo "-D FUNCTIONAL"; \
	  echo "--timescale 1ns/1ps"; \
	  for model in $(GATE_MODELS); do echo "-v $$model"; done; \
	  echo "$(abspath $(if $(3),$(1)/pbc.v,$(2)))"; \
	  echo "$(abspath $(GATE_BENCH))"; \
	} > $(1)/files.f

	@echo "gate: simulating with seed $(GATE_SEED)"
	@start=$$(date +%s); \
	  poppy sim -f $(1)/files.f --top pbc_gate_tb --seed $(GATE_SEED) --threads $(GATE_THREADS) \
	    --build-threads $(GATE_THREADS) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -v '^\s*$$' $(1)/sim.log; \
	  echo "gate: simulator exit $$status after $$(( $$(date +%s) - start )) s, expected GATE SIM $(4)"; \
	  $(if $(filter PASS,$(4)), \
	    test "$$status" -eq 0 && grep -q '^GATE SIM PASS' $(1)/sim.log, \
	    test "$$status" -eq 1 && grep -q 'GATE SIM FAIL' $(1)/sim.log && grep -q ' is unknown ' $(1)/sim.log)
endef

.PHONY: gate-sim gate-sim-case

# no control output unknown from reset on
gate-sim:
	$(call gate_sim,$(GATE_DIR)/netlist,$(GATE_NETLIST),,PASS)

# the same run must see the unknown of a flop whose reset is cut
gate-sim-case:
	$(call gate_sim,$(GATE_DIR)/case,$(GATE_NETLIST),tests/cases/gate_cut_reset.sed,FAIL)
	@echo "gate: the flop without reset was seen, as expected"
