# ------------------------------------------------------------------
# layout.mk
# Clock tree, routing, final views and the sign-off run
# ------------------------------------------------------------------

# Each stage continues from the database of the one before and reruns
# only when the content of its inputs changes, as the earlier stages do.

CTS_HOOKS    = $(addprefix flow/,cts.tcl cts_repair.tcl stage_summary.tcl layout_constraints.tcl) $(FUNC_SDC) $(SHIFT_SDC) tools/clock.mk
GRT_HOOKS    = $(addprefix flow/,global_route.tcl sram_antenna.tcl global_route_report.tcl fastroute.tcl stage_summary.tcl \
                layout_constraints.tcl) $(FUNC_SDC) $(SHIFT_SDC)
FINISH_HOOKS = $(addprefix flow/,final_report.tcl stage_summary.tcl)

FINAL_DEF = $(FLOW_RESULTS)/6_final.def

# Stages that the reports and checks of the final layout wait for. A
# layout built elsewhere (the ECO's) sets them empty.
LAYOUT_FINISHED ?= $(STAMPS)/finish.done
LAYOUT_GDS      ?= $(STAMPS)/gds.done

# ==================================================================
# Clock tree
# ==================================================================

.PHONY: layout-cts
layout-cts: $(STAMPS)/cts.done

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call input_stamp,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_CONFIG) $(CTS_HOOKS))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	@cat $(FLOW_REPORTS)/cts_sram_clocks.rpt $(FLOW_REPORTS)/cts_summary.rpt
	@touch $@

# ==================================================================
# Global route
# ==================================================================

.PHONY: layout-grt
layout-grt: $(STAMPS)/grt.done

$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	$(call input_stamp,grt,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_CONFIG) $(GRT_HOOKS))

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	$(ORFS) do-5_1_grt
	@cat $(FLOW_REPORTS)/grt_summary.rpt
	@touch $@

# ==================================================================
# Detailed route, antennas and fill
# ==================================================================

.PHONY: layout-route
layout-route: $(STAMPS)/route.done

$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	$(call input_stamp,route,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_CONFIG))

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# ==================================================================
# Final report and DEF
# ==================================================================

.PHONY: layout-finish
layout-finish: $(STAMPS)/finish.done

$(STAMPS)/finish.inputs: $(STAMPS)/route.done FORCE
	$(call input_stamp,finish,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_CONFIG) $(FINISH_HOOKS))

$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	$(ORFS) do-finish
	@cat $(FLOW_REPORTS)/final_summary.rpt
	@touch $@

# ==================================================================
# GDS
# ==================================================================

.PHONY: gds
gds: $(STAMPS)/gds.done

$(STAMPS)/gds.inputs: $(STAMPS)/finish.done FORCE
	$(call input_stamp,gds,$(FINAL_DEF) $(FLOW_CONFIG))

$(STAMPS)/gds.done: $(STAMPS)/gds.inputs
	$(ORFS) do-gds
	@touch $@

# ==================================================================
# Clock report
# ==================================================================

# Skew and insertion delay at every register and macro clock pin, one
# session for each corner, from the final database and its parasitics,
# timed with the functional constraints.
CLOCK_REPORT = $(FLOW_REPORTS)/clock_report.rpt

# $(call clock_report,CORNER,DESIGN,SDC,SPEF,REPORT)
clock_report = CLOCK_REPORT_CORNER=$(1) \
  CLOCK_REPORT_LIBERTY="$($(shell echo $(1) | tr a-z A-Z)_LIB_FILES)" \
  CLOCK_REPORT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
  CLOCK_REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
  CLOCK_REPORT_DESIGN=$(2) CLOCK_REPORT_SDC=$(3) CLOCK_REPORT_SPEF=$(4) CLOCK_REPORT_OUT=$(5) \
  $(call run_layout_script,scripts/clock_report.tcl) > $(5:.rpt=_$(1).log) 2>&1

.PHONY: clock-report
clock-report: $(LAYOUT_FINISHED)
	@rm -f $(CLOCK_REPORT)
	@$(foreach corner,$(CORNERS),$(call clock_report,$(corner),$(FLOW_RESULTS)/6_final.odb,$(FUNC_SDC),$(FLOW_RESULTS)/6_final.spef,$(CLOCK_REPORT)) || \
	  { tail -5 $(CLOCK_REPORT:.rpt=_$(corner).log); exit 1; };)
	@cat $(CLOCK_REPORT)

# The same after the tree, on estimated parasitics
.PHONY: clock-report-cts
clock-report-cts: $(STAMPS)/cts.done
	@rm -f $(CLOCK_REPORT:.rpt=_cts.rpt)
	@$(foreach corner,$(CORNERS),$(call clock_report,$(corner),$(FLOW_RESULTS)/4_cts.odb,$(FUNC_SDC),,$(CLOCK_REPORT:.rpt=_cts.rpt)) || \
	  { tail -5 $(CLOCK_REPORT:.rpt=_cts_$(corner).log); exit 1; };)
	@cat $(CLOCK_REPORT:.rpt=_cts.rpt)

# The report must stop on a design whose SRAM clock pin is left open.
CLOCK_REPORT_BAD = $(FLOW_WORK)/clock_report_bad.rpt

.PHONY: clock-report-bad
clock-report-bad:
	@mkdir -p $(FLOW_WORK)
	@rm -f $(CLOCK_REPORT_BAD)
	@if $(call clock_report,slow,tests/cases/clock_report_bad.def,tests/cases/clock_report_bad.sdc,,$(CLOCK_REPORT_BAD)); \
	  then echo "clock-report-bad: the report passed an open SRAM clock pin"; exit 1; fi
	@grep -q "clock_report: 1 clock pins without a clock" $(CLOCK_REPORT_BAD:.rpt=_slow.log) || \
	  { echo "clock-report-bad: the report did not find the open pin"; exit 1; }
	@echo "clock-report-bad: the open SRAM clock pin was found"

# ==================================================================
# Picture
# ==================================================================

LAYOUT_IMAGE = $(FLOW_REPORTS)/final.png
SMALL_IMAGE  = $(FLOW_REPORTS)/layout_image.png
SPARES_IMAGE = $(FLOW_REPORTS)/spares.png
SMALL_SPARES = $(FLOW_REPORTS)/spares_image.png

# The viewer's picture is cut to 1,200 pixels and 32 colours, which
# keeps it under 300 kB for the documents.
.PHONY: image
image: $(LAYOUT_FINISHED)
	FLOW_RESULTS=$(FLOW_RESULTS) LAYOUT_IMAGE=$(LAYOUT_IMAGE) SPARES_IMAGE=$(SPARES_IMAGE) \
	  $(call draw_layout,flow/final_image.tcl)
	convert $(LAYOUT_IMAGE) -resize 1200x -colors 32 PNG8:$(SMALL_IMAGE)
	convert $(SPARES_IMAGE) -resize 800x -colors 16 PNG8:$(SMALL_SPARES)
	@test $$(stat -c %s $(SMALL_IMAGE)) -lt 300000 || { echo "image: $(SMALL_IMAGE) is 300 kB or more"; exit 1; }
	@ls -l $(SMALL_IMAGE)

# ==================================================================
# Whole sign-off
# ==================================================================

# The layout is signed off at each grade with that grade's configuration,
# into a folder of its own (build/signoff/full_160, full_137).
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT    ?= build/signoff/full
SIGNOFF_FLAGS  ?=
SIGNOFF_GRADES ?= $(GRADES)

.PHONY: signoff-run $(addprefix signoff-run-,$(GRADES))
signoff-run: $(addprefix signoff-run-,$(SIGNOFF_GRADES))

$(addprefix signoff-run-,$(GRADES)): signoff-run-%: $(LAYOUT_GDS)
	signoff run $(call grade_signoff,$*) -j $(THREADS) --out $(SIGNOFF_OUT)_$* $(SIGNOFF_FLAGS)

# ==================================================================
# Setup by path class
# ==================================================================

# The worst setup path of each path class of the specification's risks,
# at the slow corner in the functional mode of the flow's grade, from
# a stage's database (PATH_CLASSES_STAGE: place, cts, grt or final).
PATH_CLASSES_STAGE ?= final
PATH_CLASSES_ODB    = $(FLOW_RESULTS)/$(word 2,$(subst :, ,$(filter $(PATH_CLASSES_STAGE):%,place:3_place cts:4_cts grt:5_1_grt final:6_final))).odb
PATH_CLASSES_SPEF   = $(if $(filter final,$(PATH_CLASSES_STAGE)),$(FLOW_RESULTS)/6_final.spef)
PATH_CLASSES_OUT    = $(FLOW_REPORTS)/path_classes_$(PATH_CLASSES_STAGE)_$(GRADE).rpt

.PHONY: path-classes
path-classes:
	@test -f $(PATH_CLASSES_ODB) || { echo "path-classes: no database $(PATH_CLASSES_ODB)"; exit 1; }
	PATH_CLASSES_CORNER=slow PATH_CLASSES_LIBERTY="$(SLOW_LIB_FILES)" PATH_CLASSES_DESIGN=$(PATH_CLASSES_ODB) \
	  PATH_CLASSES_IDEAL=$(if $(filter place,$(PATH_CLASSES_STAGE)),1,0) \
	  PATH_CLASSES_SDC=$(FUNC_SDC) PATH_CLASSES_SPEF=$(PATH_CLASSES_SPEF) PATH_CLASSES_RC=$(PLATFORM_DIR)/setRC.tcl \
	  PATH_CLASSES_OUT=$(PATH_CLASSES_OUT) \
	  $(call run_layout_script,-threads $(FLOW_THREADS) scripts/path_classes.tcl) > $(PATH_CLASSES_OUT:.rpt=.log) 2>&1 || \
	  { tail -5 $(PATH_CLASSES_OUT:.rpt=.log); exit 1; }
	@cat $(PATH_CLASSES_OUT)

# ==================================================================
# Hold cells by path class
# ==================================================================

# Every hold cell and delay cell of the final layout, sorted by the
# paths it serves, in each mode at the fast corner, one session each.
HOLD_CELLS_DIR    = $(FLOW_REPORTS)/hold_cells
HOLD_CELLS_PREFIX ?= hold

# $(call hold_cells,MODE,PREFIX,OUT)
hold_cells = HOLD_CELLS_CORNER=fast HOLD_CELLS_MODE=$(1) HOLD_CELLS_PREFIX=$(2) \
  HOLD_CELLS_DESIGN=$(FLOW_RESULTS)/6_final.odb HOLD_CELLS_SDC=constraints/$(1).sdc \
  HOLD_CELLS_SPEF=$(FLOW_RESULTS)/6_final.spef HOLD_CELLS_RC=$(PLATFORM_DIR)/setRC.tcl \
  HOLD_CELLS_LIBERTY="$(FAST_LIB_FILES)" HOLD_CELLS_OUT=$(3) \
  $(call run_layout_script,-threads $(FLOW_THREADS) scripts/hold_cells.tcl) > $(3:.tsv=.log) 2>&1

.PHONY: hold-cells hold-cells-bad
hold-cells: $(LAYOUT_FINISHED)
	@mkdir -p $(HOLD_CELLS_DIR)
	@$(foreach mode,func shift,$(call hold_cells,$(mode),$(HOLD_CELLS_PREFIX),$(HOLD_CELLS_DIR)/$(mode).tsv) || \
	  { tail -5 $(HOLD_CELLS_DIR)/$(mode).log; exit 1; };)
	@grep -h "^hold_cells:" $(HOLD_CELLS_DIR)/func.log $(HOLD_CELLS_DIR)/shift.log

# The sort must stop on a prefix that names no cell.
hold-cells-bad: $(LAYOUT_FINISHED)
	@mkdir -p $(HOLD_CELLS_DIR)
	@if $(call hold_cells,func,no_such_prefix,$(HOLD_CELLS_DIR)/bad.tsv); \
	  then echo "hold-cells-bad: the sort passed a prefix that names no cell"; exit 1; fi
	@grep -q "hold_cells: no cell named no_such_prefix" $(HOLD_CELLS_DIR)/bad.log || \
	  { tail -5 $(HOLD_CELLS_DIR)/bad.log; echo "hold-cells-bad: the sort did not stop on the prefix"; exit 1; }
	@echo "hold-cells-bad: the prefix that names no cell was found"
