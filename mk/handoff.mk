# ------------------------------------------------------------------
# handoff.mk
# Views of the final layout for chip integration
# ------------------------------------------------------------------

HANDOFF_DIR     := $(abspath build/handoff)
HANDOFF_THREADS ?= 2

# The views are those of the final layout of this tree.
HANDOFF_DEPENDS ?= gds
HANDOFF_LAYOUT  := $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF     := $(FLOW_RESULTS)/6_final.def
HANDOFF_GDS     := $(FLOW_RESULTS)/6_final.gds

HANDOFF_FOLDERS = gds lef lib verilog spef sdc work check

# ==================================================================
# Corners and modes
# ==================================================================

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift

# The functional constraints are written for each grade, and the timing
# views with the flow's grade, whose period they do not hold.
HANDOFF_CONSTRAINTS = $(addprefix func:,$(GRADES)) shift:$(GRADE)

HANDOFF_LIBERTY_slow_1p08V_125C = $(SLOW_LIB_FILES)
HANDOFF_LIBERTY_typ_1p20V_25C   = $(LIB_FILES)
HANDOFF_LIBERTY_fast_1p32V_m40C = $(FAST_LIB_FILES)

HANDOFF_SDC_func  = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)

# The kit's extraction rules hold one nominal model. The slow corner
# gets 12% more and the fast corner 12% less wire capacitance, the
# spread at which the block was signed off.
HANDOFF_CAPACITANCE_SCALES = slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

HANDOFF_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ==================================================================
# Views
# ==================================================================

# The check runs after the views are complete, also under make -j.
.PHONY: handoff handoff-views
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

# $(call handoff_timing_model,CORNER)
handoff_timing_model = HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(1))" \
  HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN)_$(1).spef \
  HANDOFF_SDC=$(abspath $(FUNC_SDC)) HANDOFF_WORK=$(HANDOFF_DIR)/work \
  HANDOFF_OUTPUT=$(HANDOFF_DIR)/lib/$(DESIGN)_$(1).lib \
  $(call run_layout_script,-threads $(HANDOFF_THREADS) scripts/handoff_timing_model.tcl) \
  > $(HANDOFF_DIR)/work/timing_model_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/timing_model_$(1).log; exit 1; }

# $(call handoff_constraints,MODE,GRADE,OUTPUT), read at the typical corner
handoff_constraints = GRADE=$(2) HANDOFF_LIBERTY="$(LIB_FILES)" HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) \
  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(DESIGN)_typ_1p20V_25C.spef \
  HANDOFF_SDC=$(abspath $(HANDOFF_SDC_$(1))) HANDOFF_OUTPUT=$(HANDOFF_DIR)/sdc/$(3).sdc \
  $(call run_layout_script,-threads $(HANDOFF_THREADS) scripts/handoff_constraints.tcl) \
  > $(HANDOFF_DIR)/work/constraints_$(3).log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/constraints_$(3).log; exit 1; }

# $(call handoff_constraints_of,MODE:GRADE): the functional mode's file names its grade
handoff_constraints_of = $(call handoff_constraints,$(word 1,$(subst :, ,$(1))),$(word 2,$(subst :, ,$(1))),$(word 1,$(subst :, ,$(1)))$(if $(filter func:%,$(1)),_$(word 2,$(subst :, ,$(1))))_final)

handoff-views: $(HANDOFF_DEPENDS)
	@for file in $(HANDOFF_LAYOUT) $(HANDOFF_DEF) $(HANDOFF_GDS); do \
	  test -f $$file || { echo "handoff: no final layout file $$file"; exit 1; }; \
	done
	@rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FOLDERS))
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FOLDERS))
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/$(DESIGN).gds
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FILL_CELLS="$(FILL_CELLS)" \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_CAPACITANCE_SCALES="$(HANDOFF_CAPACITANCE_SCALES)" \
	  $(call run_layout_script,-threads $(HANDOFF_THREADS) scripts/handoff_views.tcl) \
	  > $(HANDOFF_DIR)/work/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/views.log; exit 1; }
	@grep "^handoff_views:" $(HANDOFF_DIR)/work/views.log
	@$(foreach corner,$(HANDOFF_CORNERS),echo "handoff: timing view $(corner)"; $(call handoff_timing_model,$(corner));)
	@$(foreach set,$(HANDOFF_CONSTRAINTS),echo "handoff: constraints $(set)"; $(call handoff_constraints_of,$(set));)
	cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/sdc/
	@cd $(HANDOFF_DIR) && ls -l gds lef lib verilog spef sdc

# ==================================================================
# Checks
# ==================================================================

HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN)_$(corner).lib)

HANDOFF_CHECK_ENV = HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
  HANDOFF_KIT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
  HANDOFF_CLOCK_PORTS="clk ring_clk" HANDOFF_SUPPLY_LAYER=TopMetal1 HANDOFF_CHIP_LAYER=TopMetal2 \
  HANDOFF_OBSTRUCTION_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5"

# $(call handoff_check_views,LEF,FOLDER)
handoff_check_views = $(HANDOFF_CHECK_ENV) HANDOFF_LEF=$(1) HANDOFF_PORT_LIST=$(2)/ports.txt \
  $(call run_check_script,scripts/handoff_check_views.tcl) > $(2)/views.log 2>&1

# Links against the typical Liberty of the kit
handoff_check_netlist = HANDOFF_KIT_LIBERTY="$(LIB_FILES)" HANDOFF_NETLIST=$(HANDOFF_DIR)/verilog/$(DESIGN).v \
  HANDOFF_DESIGN=$(DESIGN) HANDOFF_FILL_CELLS="$(FILL_CELLS)" HANDOFF_PORT_LIST=$(1)/ports.txt \
  sta -no_init -no_splash -exit scripts/handoff_check_netlist.tcl > $(1)/netlist.log 2>&1

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/check
	@$(call handoff_check_views,$(HANDOFF_DIR)/lef/$(DESIGN).lef,$(HANDOFF_DIR)/check); \
	  status=$$?; grep -E "^(FAIL|handoff_check)" $(HANDOFF_DIR)/check/views.log || tail -5 $(HANDOFF_DIR)/check/views.log; \
	  test $$status -eq 0
	@$(call handoff_check_netlist,$(HANDOFF_DIR)/check); \
	  status=$$?; grep -E "^(FAIL|handoff_check)" $(HANDOFF_DIR)/check/netlist.log || tail -5 $(HANDOFF_DIR)/check/netlist.log; \
	  test $$status -eq 0
	@test -n "$(PYTHON_EXE)" || { echo "handoff-check: PYTHON_EXE is not set"; exit 1; }
	@$(PYTHON_EXE) scripts/no_topmetal2.py $(HANDOFF_DIR)/gds/$(DESIGN).gds > $(HANDOFF_DIR)/check/gds.log 2>&1; \
	  status=$$?; tail -1 $(HANDOFF_DIR)/check/gds.log; test $$status -eq 0
	@echo "handoff-check: every view passed"

# The abstract less one signal pin must fail on that pin alone.
HANDOFF_BAD_PIN = smp_valid
HANDOFF_BAD_DIR = $(HANDOFF_DIR)/check-bad

handoff-check-bad:
	@test -f $(HANDOFF_DIR)/lef/$(DESIGN).lef || { echo "handoff-check-bad: no abstract, run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@awk -v pin=$(HANDOFF_BAD_PIN) '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == pin { skip = 0 }' \
	  $(HANDOFF_DIR)/lef/$(DESIGN).lef > $(HANDOFF_BAD_DIR)/$(DESIGN).lef
	@test $$(grep -c "^ *PIN " $(HANDOFF_BAD_DIR)/$(DESIGN).lef) -eq $$(($$(grep -c "^ *PIN " $(HANDOFF_DIR)/lef/$(DESIGN).lef) - 1)) || \
	  { echo "handoff-check-bad: pin $(HANDOFF_BAD_PIN) was not removed"; exit 1; }
	@if $(call handoff_check_views,$(HANDOFF_BAD_DIR)/$(DESIGN).lef,$(HANDOFF_BAD_DIR)); \
	  then echo "handoff-check-bad: the check passed an abstract without $(HANDOFF_BAD_PIN)"; exit 1; fi
	@grep -E "^(FAIL|handoff_check)" $(HANDOFF_BAD_DIR)/views.log
	@grep -q "^FAIL lef pins:" $(HANDOFF_BAD_DIR)/views.log && \
	 grep -q "^FAIL lef pin $(HANDOFF_BAD_PIN): missing$$" $(HANDOFF_BAD_DIR)/views.log && \
	 grep -q "^FAIL lef pin match:" $(HANDOFF_BAD_DIR)/views.log && \
	 grep -q "^handoff_check_views: [0-9]* passed, 3 failed$$" $(HANDOFF_BAD_DIR)/views.log || \
	  { echo "handoff-check-bad: the run did not end on exactly the missing pin"; exit 1; }
	@echo "handoff-check-bad: the missing pin $(HANDOFF_BAD_PIN) was found"

# ==================================================================
# Abstract against the release handed over before
# ==================================================================

# The chip holds the abstract of the release handed over before, which
# is committed in handoff/ (its header names the commit and run that
# wrote it). With PIN_MODE exact a new layout must keep its outline,
# pins and obstructions. With PIN_MODE follow, on a new outline, every
# pin must keep its name, direction, use, layer and edge, and each edge
# its order, and the moves are listed. HANDOFF_ABSTRACT names the new
# abstract, that of make handoff unless make place-abstract wrote one
# of the placed layout. handoff-reference writes this tree's abstract
# to handoff/, with the same header, when a release is handed over.
HANDOFF_REFERENCE   = handoff/$(DESIGN).release.lef
HANDOFF_RELEASE_DIR = $(abspath build/handoff-release)
HANDOFF_ABSTRACT   ?= $(HANDOFF_DIR)/lef/$(DESIGN).lef
HANDOFF_COMPARE     = python3 scripts/compare_abstracts.py \
                      $(if $(filter follow,$(PIN_MODE)),--follow --moved $(HANDOFF_RELEASE_DIR)/moved_pins.tsv)

.PHONY: handoff-compare handoff-compare-bad handoff-reference place-abstract
handoff-compare:
	@test -f $(HANDOFF_REFERENCE) || { echo "handoff-compare: no committed abstract $(HANDOFF_REFERENCE)"; exit 1; }
	@test -f $(HANDOFF_ABSTRACT) || { echo "handoff-compare: no abstract $(HANDOFF_ABSTRACT), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_RELEASE_DIR) && mkdir -p $(HANDOFF_RELEASE_DIR)/lef
	@cp $(HANDOFF_REFERENCE) $(HANDOFF_RELEASE_DIR)/lef/$(DESIGN).lef
	@cp $(HANDOFF_ABSTRACT) $(HANDOFF_RELEASE_DIR)/new.lef
	@head -3 $(HANDOFF_REFERENCE)
	$(HANDOFF_COMPARE) $(HANDOFF_RELEASE_DIR)/lef/$(DESIGN).lef $(HANDOFF_RELEASE_DIR)/new.lef

# HANDOFF_RELEASE names the release, for the header
HANDOFF_RELEASE ?=
handoff-reference:
	@test -n "$(HANDOFF_RELEASE)" || { echo "handoff-reference: give HANDOFF_RELEASE, such as 2.0"; exit 1; }
	@test -f $(HANDOFF_DIR)/lef/$(DESIGN).lef || { echo "handoff-reference: run make handoff first"; exit 1; }
	@mkdir -p $(dir $(HANDOFF_REFERENCE))
	@{ echo "# Abstract of release $(HANDOFF_RELEASE), written by make handoff-reference from make handoff"; \
	   echo "# at commit $$(git rev-parse --short HEAD); compared by make handoff-compare"; \
	   grep -v '^#' $(HANDOFF_DIR)/lef/$(DESIGN).lef; } > $(HANDOFF_REFERENCE)
	@echo "handoff-reference: wrote $(HANDOFF_REFERENCE)"

# The abstract of the placed layout shows the pins of a new outline
# before the layout is finished.
PLACE_ABSTRACT = $(FLOW_RESULTS)/3_place.lef

place-abstract: place
	PLACE_LAYOUT=$(FLOW_RESULTS)/3_place.odb PLACE_ABSTRACT=$(PLACE_ABSTRACT) \
	  $(call run_layout_script,scripts/place_abstract.tcl) > $(FLOW_WORK)/place_abstract.log 2>&1 || \
	  { tail -20 $(FLOW_WORK)/place_abstract.log; exit 1; }
	@echo "place-abstract: wrote $(PLACE_ABSTRACT)"

# A copy of the new abstract with one fault must fail on that fault
# alone: with PIN_MODE exact one pin moved by a site, with follow two
# pins of the west edge swapped.
HANDOFF_BAD_PAIR = smp_epoch

handoff-compare-bad:
	@test -f $(HANDOFF_RELEASE_DIR)/new.lef || { echo "handoff-compare-bad: run make handoff-compare first"; exit 1; }
	@mkdir -p $(HANDOFF_RELEASE_DIR)/bad
ifeq ($(PIN_MODE),follow)
	@awk -v first=$(HANDOFF_BAD_PIN) -v second=$(HANDOFF_BAD_PAIR) \
	  '$$1 == "PIN" { pin = $$2 } $$1 == "RECT" && (pin == first || pin == second) && !(pin in shape) { shape[pin] = $$0; taken[FNR] = pin } \
	   NR == FNR { next } \
	   FNR in taken { print (taken[FNR] == first ? shape[second] : shape[first]); next } { print }' \
	  $(HANDOFF_RELEASE_DIR)/new.lef $(HANDOFF_RELEASE_DIR)/new.lef > $(HANDOFF_RELEASE_DIR)/bad/$(DESIGN).lef
	@if $(HANDOFF_COMPARE) $(HANDOFF_RELEASE_DIR)/lef/$(DESIGN).lef $(HANDOFF_RELEASE_DIR)/bad/$(DESIGN).lef \
	     > $(HANDOFF_RELEASE_DIR)/bad/compare.log 2>&1; \
	  then echo "handoff-compare-bad: the check passed two swapped pins"; exit 1; fi
	@cat $(HANDOFF_RELEASE_DIR)/bad/compare.log
	@grep -q "^FAIL pin order: another order on west from " $(HANDOFF_RELEASE_DIR)/bad/compare.log && \
	 grep -q "^compare_abstracts: [0-9]* passed, 1 failed$$" $(HANDOFF_RELEASE_DIR)/bad/compare.log || \
	  { echo "handoff-compare-bad: the run did not end on exactly the swapped pins"; exit 1; }
	@echo "handoff-compare-bad: the swap of $(HANDOFF_BAD_PIN) and $(HANDOFF_BAD_PAIR) was found"
else
	@awk -v pin=$(HANDOFF_BAD_PIN) '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); moved = 1 } \
	  inside && $$1 == "END" && $$2 == pin { inside = 0 } { print }' \
	  $(HANDOFF_RELEASE_DIR)/new.lef > $(HANDOFF_RELEASE_DIR)/bad/$(DESIGN).lef
	@if $(HANDOFF_COMPARE) $(HANDOFF_RELEASE_DIR)/lef/$(DESIGN).lef $(HANDOFF_RELEASE_DIR)/bad/$(DESIGN).lef \
	     > $(HANDOFF_RELEASE_DIR)/bad/compare.log 2>&1; \
	  then echo "handoff-compare-bad: the check passed a moved pin"; exit 1; fi
	@cat $(HANDOFF_RELEASE_DIR)/bad/compare.log
	@grep -q "^FAIL pin shapes: 1 pins differ.*(first $(HANDOFF_BAD_PIN))" $(HANDOFF_RELEASE_DIR)/bad/compare.log && \
	 grep -q "^compare_abstracts: [0-9]* passed, 1 failed$$" $(HANDOFF_RELEASE_DIR)/bad/compare.log || \
	  { echo "handoff-compare-bad: the run did not end on exactly the moved pin"; exit 1; }
	@echo "handoff-compare-bad: the moved pin $(HANDOFF_BAD_PIN) was found"
endif
