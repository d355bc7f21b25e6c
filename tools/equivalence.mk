# Equivalence of a flow netlist with the RTL

# netlist to prove, by default the flow's last one
EQUIVALENCE_NETLIST ?= $(ORFS_RESULTS)/6_final.v
EQUIVALENCE_DIR = build/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 600

# cells and SRAMs as synthesis reads them
EQUIVALENCE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIVALENCE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIVALENCE_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQUIVALENCE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQUIVALENCE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Remove scan_out from the port list and keep its bits as a wire, since the RTL ties it low and the
# layout drives it from the chains.
EQUIVALENCE_REMOVE_SCAN_OUT = perl -0777 -pe \
  's{^(module\s+pbc\s*\()(.*?)\);}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . ");"}ems; \
   s{^(\s*)output\s+\[16:0\]\s+scan_out\s*;}{$$1wire [16:0] scan_out;}m'

# Prove a netlist against the RTL and expect an exit code.
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real path
# of the check folder and reads the reference and the netlist from in/ below it. The reference is written
# anew each time, in about a second, so that it follows the RTL and SYNTH_PARAMETERS.
# $(1) check folder, $(2) netlist, $(3) sed script that edits the netlist, or empty, $(4) expected exit code,
# $(5) folder of synthesis hints for a netlist with inferred clock gates, or empty
define equivalence_check
	rm -rf $(1)
	mkdir -p $(1)/in

	@echo "equivalence: reference from the RTL$(if $(strip $(SYNTH_PARAMETERS)), with $(strip $(SYNTH_PARAMETERS)))"
	@# Array bits are named over the whole array, as synthesis names them (read_rtl -arrays bits).
	@gatesyn ref --names slang --top pbc $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  --remove-port scan_out --threads $(EQUIVALENCE_THREADS) --findings $(1)/in/findings.txt \
	  -o $(1)/in/pbc_ref.v $(EQUIVALENCE_SOURCES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }

	@echo "equivalence: copy of $(2) without scan_out"
	@test -s $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	@$(EQUIVALENCE_REMOVE_SCAN_OUT) $(2) > $(1)/in/pbc.v
	@grep -q '^ *wire \[16:0\] scan_out;' $(1)/in/pbc.v || { echo "equivalence: no output scan_out in $(2)"; exit 1; }
	$(if $(3),@echo "equivalence: netlist edited by $(3)")
	$(if $(3),mv $(1)/in/pbc.v $(1)/in/unedited.v && sed -f $(3) $(1)/in/unedited.v > $(1)/in/pbc.v)
	$(if $(3),@cmp -s $(1)/in/unedited.v $(1)/in/pbc.v && { echo "equivalence: $(3) changed nothing"; exit 1; }; rm $(1)/in/unedited.v)

	@echo "equivalence: job for core_clk and reg_clk, scan_en and test_mode held at 0"
	$(if $(5),@echo "equivalence: clock gates read as enables and hints taken from $(5)")
	@libs=$$(for lib in $(EQUIVALENCE_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/pbc_ref.v', 'in/pbc_ref.v.boxes']"; \
	  echo "  - ['in/pbc.v', 'in/pbc_ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pbc'"; \
	  echo "verilog_design2_top: 'pbc'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  $(if $(5),echo "clock_gates: as_enables"; echo "hints: ['$$(readlink -f $(5))']"; )echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "log_file: eqcheck.log"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	} > $(1)/job.yaml
	$(if $(5),@test -s $(5)/hints.lec || { echo "equivalence: no hints in $(5)"; exit 1; })
	$(if $(5),@sed -n 's/^# the job needs //p' $(5)/hints.lec | while read -r key; do \
	  grep -qxF "$$key" $(1)/job.yaml || { echo "equivalence: the hints need $$key in the job"; exit 1; }; done)

	@echo "equivalence: proving, at most $(EQUIVALENCE_WALL_S) s"
	@cd "$$(readlink -f $(1))" && start=$$(date +%s) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	  grep -h 'Found difference\|diagnosis\|Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  echo "equivalence: eqcheck exit $$status after $$(( $$(date +%s) - start )) s, expected $(4)"; \
	  test "$$status" -eq $(4)
endef

.PHONY: equivalence equivalence-case

# the netlist against the RTL
equivalence:
	$(call equivalence_check,$(EQUIVALENCE_DIR)/netlist,$(EQUIVALENCE_NETLIST),,0)
	@echo "equivalence: PASS $(EQUIVALENCE_NETLIST)"

# the same check must find an inverted input
equivalence-case:
	$(call equivalence_check,$(EQUIVALENCE_DIR)/case,$(EQUIVALENCE_NETLIST),tests/cases/equivalence_inverted_input.sed,1)
	@echo "equivalence: the inverted input was found, as expected"

# Revision C

# C's netlist, by default the synthesized one, and the hints of C's synthesis
# The layout's netlist takes the same hints: eqcheck trusts nothing in them, and they only guide its search.
EQUIVALENCE_C_NETLIST ?= $(C_SYNTH_NETLIST)
EQUIVALENCE_C_HINTS ?= $(C_SYNTH_DIR)/hints
EQUIVALENCE_C_DIR ?= build/c/equivalence
EQUIVALENCE_C_WALL_S ?= 1200

.PHONY: equivalence-c equivalence-c-case
equivalence-c equivalence-c-case: EQUIVALENCE_WALL_S = $(EQUIVALENCE_C_WALL_S)

# C's netlist against the RTL, with its clock gates taken as enables
equivalence-c:
	$(call equivalence_check,$(EQUIVALENCE_C_DIR)/netlist,$(EQUIVALENCE_C_NETLIST),,0,$(EQUIVALENCE_C_HINTS))
	@echo "equivalence: PASS $(EQUIVALENCE_C_NETLIST)"

# the same check must find a clock gate moved to another enable
equivalence-c-case:
	$(call equivalence_check,$(EQUIVALENCE_C_DIR)/case,$(EQUIVALENCE_C_NETLIST),tests/cases/equivalence_c_moved_gate.sed,1,$(EQUIVALENCE_C_HINTS))
	@echo "equivalence: the moved clock gate enable was found, as expected"
