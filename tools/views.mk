# Hand-off views of pbc

FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_PIN ?= taskset -c 0-$(shell expr $(VIEWS_THREADS) - 1)
VIEWS_PNR = VIEWS_THREADS=$(VIEWS_THREADS) $(VIEWS_PIN) laypnr -exit

# revisions: the flow's variant folder and the sign-off constraints of each mode
VIEWS_VARIANT_A ?= base
VIEWS_SDC_A_func ?= constraints/func.sdc
VIEWS_SDC_A_shift ?= constraints/shift.sdc
VIEWS_VARIANT_B ?= b
VIEWS_SDC_B_func ?= eco/func_b.sdc
VIEWS_SDC_B_shift ?= eco/shift_b.sdc
VIEWS_VARIANT_C ?= c
VIEWS_SDC_C_func ?= constraints/func_c.sdc
VIEWS_SDC_C_shift ?= constraints/shift_c.sdc

# flow folders: A and B share one, C has its own
VIEWS_FLOW_A ?= $(FLOW_DIR)
VIEWS_FLOW_B ?= $(FLOW_DIR)
VIEWS_FLOW_C ?= $(C_FLOW_DIR)

# corners: the libraries of each, and the capacitance unit of its copy of the one extraction
VIEWS_CORNERS = slow fast typ
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_LIBS_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(VIEWS_SRAM_NAMES),$(VIEWS_SRAM)/lib/$(name)_slow_1p08V_125C.lib)
VIEWS_LIBS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(VIEWS_SRAM_NAMES),$(VIEWS_SRAM)/lib/$(name)_fast_1p32V_m55C.lib)
VIEWS_LIBS_typ = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(VIEWS_SRAM_NAMES),$(VIEWS_SRAM)/lib/$(name)_typ_1p20V_25C.lib)
VIEWS_C_UNIT_slow = 1.12 PF
VIEWS_C_UNIT_fast = 0.88 PF
VIEWS_C_UNIT_typ = 1 PF
VIEWS_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach name,$(VIEWS_SRAM_NAMES),$(VIEWS_SRAM)/lef/$(name).lef)

VIEWS_MODES = func shift
VIEWS_SCRIPTS = flow/views

# a revision's constraints may source the project's own
VIEWS_SDC_SOURCES = $(wildcard constraints/*.sdc)

# Python with the klayout module, for the GDS read-back
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# An output that is missing or empty fails its step.
views_written = test -s $(1) || { echo "views: $(1) is missing or empty"; rm -f $(1); exit 1; }

# views of one revision
# $(1) revision, A, B or C, $(2) the same in the target names, a, b or c
define views_revision
VIEWS_$(1) = $$(VIEWS_DIR)/$(1)
VIEWS_$(1)_WORK = $$(VIEWS_DIR)/$(1)/work
VIEWS_$(1)_RESULTS = $$(VIEWS_FLOW_$(1))/results/ihp-sg13g2/pbc/$$(VIEWS_VARIANT_$(1))
VIEWS_$(1)_WORK_FILES = $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_CORNERS),\
  $$(VIEWS_$(1)_WORK)/$$(mode)_$$(corner).timer.sdc $$(VIEWS_$(1)_WORK)/$$(mode)_$$(corner).latency))
VIEWS_$(1)_FILES = $$(addprefix $$(VIEWS_$(1))/,pbc.gds pbc.lef pbc.v \
  $$(foreach corner,$$(VIEWS_CORNERS),pbc_$$(corner).spef pbc_$$(corner).lib) \
  $$(foreach mode,$$(VIEWS_MODES),$$(foreach corner,$$(VIEWS_CORNERS),pbc_$$(mode)_$$(corner).sdc)))

# Keep the measured latencies and the timer's constraints once the views are made.
.SECONDARY: $$(VIEWS_$(1)_WORK_FILES)

.PHONY: views-$(2) views-check-$(2)
views-$(2): $$(VIEWS_$(1)_FILES)
	@echo "views $(1): from $$(VIEWS_$(1)_RESULTS)"
	@cd $$(VIEWS_$(1)) && ls -l $$(notdir $$(VIEWS_$(1)_FILES)) | awk '{ printf "views $(1):   %12d  %s\n", $$$$5, $$$$9 }'
	@for corner in $$(VIEWS_CORNERS); do \
	  printf "views $(1): mean clock arrival at the registers, $$$$corner corner:"; \
	  awk '{ printf " %s %.3f ns", $$$$1, $$$$2 }' $$(VIEWS_$(1)_WORK)/func_$$$$corner.latency; echo; \
	done

# GDS as the flow wrote it
$$(VIEWS_$(1))/pbc.gds: $$(VIEWS_$(1)_RESULTS)/6_final.gds
	@echo "views $(1): GDS from $$<"
	@mkdir -p $$(@D)
	cp $$< $$@
	@$$(call views_written,$$@)

# abstract
$$(VIEWS_$(1))/pbc.lef: $$(VIEWS_$(1)_RESULTS)/6_final.odb $$(VIEWS_SCRIPTS)/abstract.tcl
	@echo "views $(1): LEF abstract of $$<"
	@mkdir -p $$(VIEWS_$(1)_WORK)
	VIEWS_ODB=$$< VIEWS_LEF=$$@ $$(VIEWS_PNR) $$(VIEWS_SCRIPTS)/abstract.tcl 2>&1 | tee $$(VIEWS_$(1)_WORK)/abstract.log
	@$$(call views_written,$$@)

# netlist with every cell that has a signal pin
$$(VIEWS_$(1))/pbc.v: $$(VIEWS_$(1)_RESULTS)/6_final.odb $$(VIEWS_SCRIPTS)/netlist.tcl
	@echo "views $(1): netlist of $$<"
	@mkdir -p $$(VIEWS_$(1)_WORK)
	VIEWS_ODB=$$< VIEWS_NETLIST=$$@ $$(VIEWS_PNR) $$(VIEWS_SCRIPTS)/netlist.tcl 2>&1 | tee $$(VIEWS_$(1)_WORK)/netlist.log
	@$$(call views_written,$$@)

# the flow's final extraction, as sign-off extracts it, and scaled copies for the slow and fast corners
$$(VIEWS_$(1))/pbc_typ.spef: $$(VIEWS_$(1)_RESULTS)/6_final_rc.spef
	@echo "views $(1): parasitics from $$<"
	@mkdir -p $$(@D)
	cp $$< $$@
	@$$(call views_written,$$@)
	@sed -n '1,40p' $$@ | grep -qx '\*C_UNIT $$(VIEWS_C_UNIT_typ)' || { echo "views: $$@ has no C_UNIT $$(VIEWS_C_UNIT_typ)"; exit 1; }

$$(VIEWS_$(1))/pbc_slow.spef $$(VIEWS_$(1))/pbc_fast.spef: $$(VIEWS_$(1))/pbc_%.spef: $$(VIEWS_$(1))/pbc_typ.spef
	@echo "views $(1): $$* parasitics, capacitance unit $$(VIEWS_C_UNIT_$$*)"
	sed '1,40s/^\*C_UNIT $$(VIEWS_C_UNIT_typ)$$$$/*C_UNIT $$(VIEWS_C_UNIT_$$*)/' $$< > $$@
	@sed -n '1,40p' $$@ | grep -qx '\*C_UNIT $$(VIEWS_C_UNIT_$$*)' || { echo "views: $$@ has no C_UNIT $$(VIEWS_C_UNIT_$$*)"; rm -f $$@; exit 1; }

# timing model, latency and timer constraints of the functional mode, one session a corner
$$(VIEWS_$(1))/pbc_%.lib $$(VIEWS_$(1)_WORK)/func_%.timer.sdc $$(VIEWS_$(1)_WORK)/func_%.latency: \
    $$(VIEWS_$(1))/pbc_%.spef $$(VIEWS_$(1)_RESULTS)/6_final.odb $$(VIEWS_SDC_$(1)_func) \
    $$(VIEWS_SDC_SOURCES) $$(VIEWS_SCRIPTS)/timing_view.tcl
	@echo "views $(1): timing model, $$* corner"
	@mkdir -p $$(VIEWS_$(1)_WORK)
	VIEWS_CORNER=$$* VIEWS_MODE=func VIEWS_LIBS="$$(VIEWS_LIBS_$$*)" VIEWS_ODB=$$(VIEWS_$(1)_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$$< VIEWS_SDC=$$(VIEWS_SDC_$(1)_func) VIEWS_LIB=$$(VIEWS_$(1))/pbc_$$*.lib \
	  VIEWS_TIMER_SDC=$$(VIEWS_$(1)_WORK)/func_$$*.timer.sdc VIEWS_LATENCY=$$(VIEWS_$(1)_WORK)/func_$$*.latency \
	  $$(VIEWS_PNR) $$(VIEWS_SCRIPTS)/timing_view.tcl 2>&1 | tee $$(VIEWS_$(1)_WORK)/timing_func_$$*.log
	@$$(call views_written,$$(VIEWS_$(1))/pbc_$$*.lib)
	@$$(call views_written,$$(VIEWS_$(1)_WORK)/func_$$*.timer.sdc)
	@$$(call views_written,$$(VIEWS_$(1)_WORK)/func_$$*.latency)

# latency and timer constraints of the shift mode
$$(VIEWS_$(1)_WORK)/shift_%.timer.sdc $$(VIEWS_$(1)_WORK)/shift_%.latency: \
    $$(VIEWS_$(1))/pbc_%.spef $$(VIEWS_$(1)_RESULTS)/6_final.odb $$(VIEWS_SDC_$(1)_shift) \
    $$(VIEWS_SDC_SOURCES) $$(VIEWS_SCRIPTS)/timing_view.tcl
	@echo "views $(1): shift constraints, $$* corner"
	@mkdir -p $$(VIEWS_$(1)_WORK)
	VIEWS_CORNER=$$* VIEWS_MODE=shift VIEWS_LIBS="$$(VIEWS_LIBS_$$*)" VIEWS_ODB=$$(VIEWS_$(1)_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$$< VIEWS_SDC=$$(VIEWS_SDC_$(1)_shift) VIEWS_LIB= \
	  VIEWS_TIMER_SDC=$$(VIEWS_$(1)_WORK)/shift_$$*.timer.sdc VIEWS_LATENCY=$$(VIEWS_$(1)_WORK)/shift_$$*.latency \
	  $$(VIEWS_PNR) $$(VIEWS_SCRIPTS)/timing_view.tcl 2>&1 | tee $$(VIEWS_$(1)_WORK)/timing_shift_$$*.log
	@$$(call views_written,$$(VIEWS_$(1)_WORK)/shift_$$*.timer.sdc)
	@$$(call views_written,$$(VIEWS_$(1)_WORK)/shift_$$*.latency)

# integration constraints, the stem being MODE_CORNER
$$(VIEWS_$(1))/pbc_%.sdc: $$(VIEWS_$(1)_WORK)/%.timer.sdc $$(VIEWS_$(1)_WORK)/%.latency $$(VIEWS_SCRIPTS)/integration_sdc.tcl
	@echo "views $(1): integration constraints, $$(subst _, mode ,$$*) corner"
	tclsh $$(VIEWS_SCRIPTS)/integration_sdc.tcl $$< $$(VIEWS_$(1)_WORK)/$$*.latency \
	  $$(VIEWS_SDC_$(1)_$$(firstword $$(subst _, ,$$*))) $$(VIEWS_$(1)_RESULTS)/6_final.odb \
	  $$(firstword $$(subst _, ,$$*)) $$(lastword $$(subst _, ,$$*)) $$@
	@$$(call views_written,$$@)

# read every view back, one session a corner and mode
views-check-$(2): $$(VIEWS_$(1)_FILES)
	@$$(foreach corner,$$(VIEWS_CORNERS),$$(foreach mode,$$(VIEWS_MODES),\
	  echo "views-check $(1): $$(mode) mode, $$(corner) corner" && \
	  $$(call views_check,$$(VIEWS_$(1)),$$(corner),$$(mode)) 2>&1 | tee $$(VIEWS_$(1)_WORK)/check_$$(mode)_$$(corner).log && )) true
	$$(call views_check_gds,$$(VIEWS_$(1))/pbc.gds,$$(VIEWS_$(1))/pbc.lef) 2>&1 | tee $$(VIEWS_$(1)_WORK)/check_gds.log
	@echo "views-check $(1): every view read back"
endef

# Read the views of one folder back at one corner and mode.
# $(1) views folder, $(2) corner, $(3) mode
views_check = VIEWS_CHECK_DIR=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
  VIEWS_C_UNIT="$(VIEWS_C_UNIT_$(2))" VIEWS_LEFS="$(VIEWS_LEFS)" $(VIEWS_PNR) $(VIEWS_SCRIPTS)/check.tcl

views_check_gds = $(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/check_gds.py $(1) $(2)

$(eval $(call views_revision,A,a))
$(eval $(call views_revision,B,b))
$(eval $(call views_revision,C,c))

VIEWS_TARGETS = views-a views-b views-c views-check-a views-check-b views-check-c views-check-case \
  $(VIEWS_A_FILES) $(VIEWS_A_WORK_FILES) $(VIEWS_B_FILES) $(VIEWS_B_WORK_FILES) $(VIEWS_C_FILES) $(VIEWS_C_WORK_FILES)
$(VIEWS_TARGETS): SHELL := /bin/bash
$(VIEWS_TARGETS): .SHELLFLAGS := -o pipefail -c

.PHONY: views-check-case

# The check must fail on a copy of A's views with a pin left out of the LEF and the outline changed, half a
# Liberty file, and constraints that source the sign-off helper.
VIEWS_CASE = $(VIEWS_DIR)/A_case
views-check-case: $(VIEWS_A_FILES)
	rm -rf $(VIEWS_CASE)
	mkdir -p $(VIEWS_CASE)
	ln -s $(abspath $(VIEWS_A))/pbc.v $(abspath $(VIEWS_A))/pbc_fast.spef $(VIEWS_CASE)/
	sed -e '/^  PIN core_clk$$/,/^  END core_clk$$/d' -e 's/^  SIZE \([0-9.]*\) BY/  SIZE 5000 BY/' $(VIEWS_A)/pbc.lef \
	  > $(VIEWS_CASE)/pbc.lef
	head -c $$(( $$(stat -c %s $(VIEWS_A)/pbc_fast.lib) / 2 )) $(VIEWS_A)/pbc_fast.lib > $(VIEWS_CASE)/pbc_fast.lib
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_A)/pbc_func_fast.sdc; } > $(VIEWS_CASE)/pbc_func_fast.sdc
	! $(call views_check,$(VIEWS_CASE),fast,func) 2>&1 | tee $(VIEWS_CASE)/check.log
	grep -q "MISS pbc.lef has no pin core_clk" $(VIEWS_CASE)/check.log
	grep -q "MISS pbc_fast.lib does not read" $(VIEWS_CASE)/check.log
	grep -q "MISS pbc_func_fast.sdc holds /opt/signoff" $(VIEWS_CASE)/check.log
	! $(call views_check_gds,$(VIEWS_A)/pbc.gds,$(VIEWS_CASE)/pbc.lef) 2>&1 | tee $(VIEWS_CASE)/check_gds.log
	grep -q "MISS pbc.gds: drawn box" $(VIEWS_CASE)/check_gds.log
	@echo "views-check-case: failed on the missing pin, the cut Liberty, the sourced helper and the outline, as it must"
