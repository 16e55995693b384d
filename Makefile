# ------------------------------------------------------------------
# Makefile
# Build targets of the sequential verifier
# ------------------------------------------------------------------

DESIGN        := sprt_verifier
RTL_FILE_LIST ?= rtl/files.f
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc
FLOW_BUILD    ?= build/flow
THREADS       ?= 8

# The speed grade in MHz, 160 or 137 (specification, section 20), is set
# here alone. The constraints read it from the environment; the flow,
# the bench, the power check and the sign-off configuration follow it.
# The tree builds the 160 MHz layout, and the same layout is signed off
# at both grades.
GRADE         ?= 160
export GRADE
GRADES        := 160 137
grade_period   = $(shell sed -n 's/^ *$(1) *{\([0-9.]*\) .*/\1/p' $(FUNC_SDC))
GRADE_PERIOD  := $(call grade_period,$(GRADE))
ifeq ($(GRADE_PERIOD),)
$(error GRADE $(GRADE) is not a grade of $(FUNC_SDC))
endif

# The sign-off configuration and design description of each grade: the
# block's own at 137 MHz, and at the other grades copies of the
# description with the grade's period (make grade-designs).
grade_signoff = signoff/$(DESIGN)$(if $(filter 137,$(1)),,_$(1)).toml
grade_design  = $(if $(filter 137,$(1)),design.json,designs/$(DESIGN)_$(1).json)
GRADE_SIGNOFF := $(call grade_signoff,$(GRADE))
GRADE_DESIGNS := $(foreach grade,$(filter-out 137,$(GRADES)),$(call grade_design,$(grade)))

# The lane count is the top level's parameter, and the cases are built for it.
LANES         := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\)$$/\1/p' rtl/$(DESIGN).sv)

# The layout steps repeat exactly only at one thread count, so the flow
# always runs at this one, whatever THREADS the caller gives.
FLOW_THREADS  := 6

FLOW_CONFIG := flow/config.mk

include $(FLOW_CONFIG)
include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

.PHONY: all
all: place

.PHONY: FORCE
FORCE:

# ==================================================================
# Stage stamps
# ==================================================================

# Each stage reruns only when the content of its inputs changes. The
# input stamp holds a hash of those files and of the stage's settings,
# and is rewritten only when that hash differs.

STAMPS := $(abspath $(FLOW_BUILD))/stamps

# $(call input_stamp,STAGE,FILES,SETTINGS)
define input_stamp
	@mkdir -p $(STAMPS)
	@for file in $(2); do test -f $$file || { echo "$(1): missing input $$file"; exit 1; }; done
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).inputs.new
	@if cmp -s $(STAMPS)/$(1).inputs.new $(STAMPS)/$(1).inputs; \
	  then rm $(STAMPS)/$(1).inputs.new; \
	  else mv $(STAMPS)/$(1).inputs.new $(STAMPS)/$(1).inputs; echo "$(1): inputs changed"; fi
endef

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_DIR     := $(abspath $(FLOW_BUILD))/synth
RTL_SOURCES    = $(shell grep -v -E '^\s*(#|//|\+|-|$$)' $(RTL_FILE_LIST))
SYNTH_LIBERTY  = $(SLOW_LIB_FILES)
SYNTH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: synth
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.inputs: FORCE
	$(call input_stamp,synth,$(RTL_FILE_LIST) $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT_FILES),$(SYNTH_LIBERTY) $(SYNTH_KEEP_MODULES) $(THREADS) $(GRADE))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	@cat $(SYNTH_DIR)/unit_cells.txt
	@touch $@

# Cells and area of each unit by kind. The kinds must sum to unit_cells.txt.
UNIT_KINDS = python3 scripts/unit_kinds.py --liberty $(SYNTH_LIBERTY) --units $(SYNTH_DIR)/unit_cells.txt

.PHONY: unit-kinds
unit-kinds: $(STAMPS)/synth.done
	$(UNIT_KINDS) --netlist $(SYNTH_DIR)/$(DESIGN).v --output $(SYNTH_DIR)/unit_kinds.txt

# The attribution must stop on a cell type that no Liberty file holds, so
# one NAND2 of a copy of the netlist is renamed to a type that does not exist.
.PHONY: unit-kinds-bad
unit-kinds-bad: $(STAMPS)/synth.done
	@sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_9 /' $(SYNTH_DIR)/$(DESIGN).v > $(SYNTH_DIR)/unit_kinds_bad.v
	@if $(UNIT_KINDS) --netlist $(SYNTH_DIR)/unit_kinds_bad.v --output $(SYNTH_DIR)/unit_kinds_bad.txt \
	     > $(SYNTH_DIR)/unit_kinds_bad.log 2>&1; \
	  then echo "unit-kinds-bad: a netlist with an unknown cell type passed"; exit 1; fi
	@cat $(SYNTH_DIR)/unit_kinds_bad.log
	@grep -q "unknown cell type sg13g2_nand2_9" $(SYNTH_DIR)/unit_kinds_bad.log || \
	  { echo "unit-kinds-bad: the run failed for another reason"; exit 1; }
	@echo "unit-kinds-bad: the unknown cell type was refused"

# ==================================================================
# Design descriptions of the grades
# ==================================================================

.PHONY: grade-designs
grade-designs:
	@$(foreach grade,$(filter-out 137,$(GRADES)),mkdir -p $(dir $(call grade_design,$(grade))) && \
	  python3 scripts/grade_design.py --period $(call grade_period,$(grade)) --output $(call grade_design,$(grade)) &&) true

# ==================================================================
# Floorplan and placement
# ==================================================================

FLOW_WORK    := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

FLOORPLAN_HOOKS = $(addprefix flow/,layout_constraints.tcl floorplan.tcl tracks.tcl fastroute.tcl \
                    scan_replace.tcl macros.tcl tapcell.tcl pdn.tcl pdn_check.tcl) $(LAYOUT_OPTIONS_TCL)
PLACE_HOOKS     = $(addprefix flow/,scan_stitch.tcl spares.tcl pins.tcl place_report.tcl layout_image.tcl)

.PHONY: floorplan
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call input_stamp,floorplan,$(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/synchronizers.txt $(FUNC_SDC) $(FLOW_CONFIG) $(FLOORPLAN_HOOKS),$(GRADE))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-yosys do-1_synth do-floorplan
	@touch $@

.PHONY: place
place: $(STAMPS)/place.done

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call input_stamp,place,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) $(PLACE_HOOKS) $(PIN_ABSTRACT))

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-place
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) $(call run_layout_script,flow/place_report.tcl)
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) $(call draw_layout,flow/layout_image.tcl)
	@cat $(FLOW_REPORTS)/place_summary.rpt
	@touch $@

# ==================================================================
# Floorplan check
# ==================================================================

PLACED_DEF := $(FLOW_RESULTS)/3_place.def

CHECK_FLOORPLAN_ENV = SCAN_SYNC_LIST=$(SCAN_SYNC_LIST) SCAN_CHAINS=$(SCAN_CHAINS) \
                      MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
                      CHECK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)"

# A layout checked without its flow stages (the ECO's) sets
# FLOORPLAN_STAGE empty and names its DEF and utilization.
FLOORPLAN_STAGE ?= place
FLOORPLAN_DEF   ?= $(PLACED_DEF)

.PHONY: check-floorplan
check-floorplan: $(FLOORPLAN_STAGE)
	$(CHECK_FLOORPLAN_ENV) CHECK_DEF=$(FLOORPLAN_DEF) $(call run_check_script,scripts/check_floorplan.tcl)

# The check must fail on a floorplan that breaks the plan. This target
# passes only when the check ran to its end and found each planted fault.
BAD_FLOORPLAN_FAULTS = "macro rec_bank0 orientation" "macro llr_bank0: not found" "utilization" "die aspect" \
                       "keep-out rec_bank0" "port smp_valid" "port clk" "scan chain 0 end" \
                       "scan enable" "signal layers" "grid VDD:" "grid VSS"

.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	@if $(CHECK_FLOORPLAN_ENV) MAX_ROUTING_LAYER=TopMetal1 SCAN_SYNC_LIST=tests/cases/floorplan_bad.sync \
	     CHECK_DEF=tests/cases/floorplan_bad.def $(call run_check_script,scripts/check_floorplan.tcl) \
	     > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; \
	  then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -q "^check_floorplan: [0-9]* passed, [1-9][0-9]* failed" $(FLOW_WORK)/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: the check did not run to its end"; exit 1; }
	@for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$fault" $(FLOW_WORK)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: not found: $$fault"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every planted fault was found"

# ==================================================================
# Later stages, checks and continuous integration
# ==================================================================

include $(sort $(wildcard mk/*.mk))
