# ------------------------------------------------------------------
# power.mk
# Power workloads and clock-gated flop share
# ------------------------------------------------------------------

POWER_DIR := $(abspath build/power)

# ==================================================================
# Layout
# ==================================================================

# POWER_STAGE=final measures the routed layout with its extracted
# parasitics. The placed layout gets wire estimates from the placement.
POWER_STAGE ?= place

ifeq ($(POWER_STAGE),final)
POWER_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
POWER_SPEF   ?= $(FLOW_RESULTS)/6_final.spef
else
POWER_LAYOUT ?= $(FLOW_RESULTS)/3_place.odb
POWER_SPEF   ?=
endif

# Each layout gets its own folder, so that activity is never taken from
# the netlist of another layout, and each grade a folder inside it, since
# the workloads run at the grade's clock. POWER_GRADE sets the clock of
# the workloads and the constraints; the layout stays the flow's.
POWER_GRADE     ?= $(GRADE)
POWER_PERIOD     = $(call grade_period,$(POWER_GRADE))
POWER_LAYOUT_DIR = $(POWER_DIR)/$(POWER_STAGE)
POWER_WORK       = $(POWER_LAYOUT_DIR)/grade_$(POWER_GRADE)
POWER_NETLIST    = $(POWER_LAYOUT_DIR)/netlist.v
POWER_FILE_LIST  = $(POWER_LAYOUT_DIR)/gate.f
POWER_LIBERTY    = $(LIB_FILES)

# Power targets of release 4.1 in mW, cells and SRAMs together
# (specification, section 20.3): at 160 MHz release 4.0's energy per
# cycle, its sign-off figures (run 45) times 160/137. At 137 MHz the
# workloads are held to their shares of full load alone.
POWER_TARGETS_160 = idle 1.341 two_lanes 9.006 full 23.588
POWER_TARGETS_137 =
POWER_TARGETS     = $(POWER_TARGETS_$(POWER_GRADE))

POWER_LAYOUT_ENV = GRADE=$(POWER_GRADE) POWER_LIBERTY="$(POWER_LIBERTY)" POWER_SDC=$(abspath $(FUNC_SDC)) \
                   POWER_RC=$(PLATFORM_DIR)/setRC.tcl POWER_SPEF=$(POWER_SPEF) \
                   POWER_TARGETS="$(POWER_TARGETS)"

# A grade without a period stops every power target.
POWER_GRADE_CHECK = @test -n "$(POWER_PERIOD)" || { echo "power: grade $(POWER_GRADE) has no period"; exit 1; }

# ==================================================================
# Gate-level netlist
# ==================================================================

POWER_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
POWER_BENCH       = $(shell grep -v -E '^\s*(#|//|\+|-|$$)' tb/files.f) scripts/power_window.sv

$(POWER_NETLIST): $(POWER_LAYOUT) scripts/power_netlist.tcl
	@mkdir -p $(POWER_LAYOUT_DIR)
	@test -f $(POWER_LAYOUT) || { echo "power: missing layout $(POWER_LAYOUT)"; exit 1; }
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_NETLIST=$@ $(call run_layout_script,scripts/power_netlist.tcl) \
	  > $(POWER_LAYOUT_DIR)/netlist.log 2>&1 || { tail -5 $(POWER_LAYOUT_DIR)/netlist.log; exit 1; }

$(POWER_FILE_LIST): $(POWER_NETLIST) tb/files.f mk/power.mk
	@for file in $(POWER_CELL_MODELS) $(POWER_SRAM_MODELS) $(POWER_BENCH); do \
	  test -f $$file || { echo "power: missing $$file"; exit 1; }; done
	@printf '%s\n' $(POWER_NETLIST) $(POWER_CELL_MODELS) $(POWER_SRAM_MODELS) \
	  $(abspath $(POWER_BENCH)) > $@

# ==================================================================
# Activity
# ==================================================================

# Each window runs over whole epochs of steady traffic, from the marker
# of the first epoch to that of the epoch after the last. The first
# epoch with candidates is left out, because the statistics unit has no
# results from the epoch before it. Full load takes the throughput
# window of the workload case, in which every lane is committed.
POWER_IDLE_EPOCHS      = 1 5
POWER_TWO_LANES_EPOCHS = 2 7
POWER_FULL_EPOCHS      = $(shell awk '/^throughput window:/ { print $$4 + 1, $$6 + 1 }' tests/cases/workload/figures.txt)

# $(call epoch_marker,CASE,EPOCH): stream cycle of the epoch's marker
epoch_marker = $(shell awk '$$1 == "$(2)" && $$2 ~ /^[0-9]+$$/ { print $$2; exit }' tests/cases/$(1)/figures.txt)

# $(call workload_activity,CASE,FIRST_EPOCH LAST_EPOCH)
workload_activity = $(POWER_GRADE_CHECK); mkdir -p $(POWER_WORK); \
  $(call simulate_activity,$(POWER_FILE_LIST),$(1),$(call epoch_marker,$(1),$(word 1,$(2))),$(call epoch_marker,$(1),$(word 2,$(2))),$@,$(POWER_PERIOD))

POWER_ACTIVITY_INPUTS = $(POWER_FILE_LIST) $(POWER_BENCH) $(POWER_SIM_FILES)

$(POWER_WORK)/idle.saif: $(POWER_ACTIVITY_INPUTS) $(wildcard tests/cases/idle/*)
	$(call workload_activity,idle,$(POWER_IDLE_EPOCHS))

$(POWER_WORK)/two_lanes.saif: $(POWER_ACTIVITY_INPUTS) $(wildcard tests/cases/two_lanes/*)
	$(call workload_activity,two_lanes,$(POWER_TWO_LANES_EPOCHS))

$(POWER_WORK)/full.saif: $(POWER_ACTIVITY_INPUTS) $(wildcard tests/cases/workload/*)
	$(call workload_activity,workload,$(POWER_FULL_EPOCHS))

POWER_ACTIVITY = $(addprefix $(POWER_WORK)/,idle.saif two_lanes.saif full.saif)

# ==================================================================
# Power
# ==================================================================

.PHONY: power
power: $(POWER_ACTIVITY)
	$(POWER_GRADE_CHECK)
	POWER_LAYOUT=$(POWER_LAYOUT) $(POWER_LAYOUT_ENV) POWER_REPORT=$(POWER_WORK)/power.rpt \
	  POWER_IDLE=$(POWER_WORK)/idle.saif POWER_TWO_LANES=$(POWER_WORK)/two_lanes.saif \
	  POWER_FULL=$(POWER_WORK)/full.saif \
	  $(call run_layout_script,scripts/power_workloads.tcl) > $(POWER_WORK)/power.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|power_workloads:)|^ *(workload|idle|two_lanes|full) ' $(POWER_WORK)/power.log; \
	  exit $$status

# The same check, with each workload's power also split by unit and by
# group (clock network, registers, logic, leakage, SRAMs) into
# breakdown.txt.
.PHONY: power-breakdown
power-breakdown: $(POWER_ACTIVITY)
	$(POWER_GRADE_CHECK)
	POWER_LAYOUT=$(POWER_LAYOUT) $(POWER_LAYOUT_ENV) POWER_REPORT=$(POWER_WORK)/power.rpt \
	  POWER_IDLE=$(POWER_WORK)/idle.saif POWER_TWO_LANES=$(POWER_WORK)/two_lanes.saif \
	  POWER_FULL=$(POWER_WORK)/full.saif POWER_BREAKDOWN=$(POWER_WORK)/breakdown.txt \
	  $(call run_layout_script,scripts/power_workloads.tcl) > $(POWER_WORK)/breakdown.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|power_workloads:|breakdown:)' $(POWER_WORK)/breakdown.log; \
	  test -s $(POWER_WORK)/breakdown.txt || { echo "power-breakdown: no breakdown written"; exit 1; }; \
	  cat $(POWER_WORK)/breakdown.txt; exit $$status

# The check must fail on activity that breaks the targets or cannot be
# read. This target passes only when the check ran to its end and found
# the planted faults: the full-load activity given as the idle one (over
# the idle ratio and the idle target), and an activity file that does
# not exist.
POWER_BAD_FAULTS = "idle ratio" "idle target" "two_lanes activity"

.PHONY: power-bad
power-bad: $(POWER_ACTIVITY)
	@if POWER_LAYOUT=$(POWER_LAYOUT) $(POWER_LAYOUT_ENV) POWER_REPORT=$(POWER_WORK)/power_bad.rpt \
	     POWER_IDLE=$(POWER_WORK)/full.saif POWER_TWO_LANES=$(POWER_WORK)/missing.saif \
	     POWER_FULL=$(POWER_WORK)/full.saif \
	     $(call run_layout_script,scripts/power_workloads.tcl) > $(POWER_WORK)/power_bad.log 2>&1; \
	  then echo "power-bad: the check passed bad activity"; exit 1; fi
	@grep -q "^power_workloads: [0-9]* passed, [1-9][0-9]* failed" $(POWER_WORK)/power_bad.log || \
	  { echo "power-bad: the check did not run to its end"; exit 1; }
	@for fault in $(POWER_BAD_FAULTS); do \
	  grep -q "^FAIL $$fault" $(POWER_WORK)/power_bad.log || \
	    { echo "power-bad: not found: $$fault"; exit 1; }; \
	done
	@echo "power-bad: every planted fault was found"

# ==================================================================
# Clock-gated flops
# ==================================================================

.PHONY: gated-flops
gated-flops:
	@mkdir -p $(POWER_LAYOUT_DIR)
	GATED_FLOPS_LAYOUT=$(POWER_LAYOUT) POWER_LIBERTY="$(POWER_LIBERTY)" \
	  $(call run_layout_script,scripts/gated_flops.tcl) > $(POWER_LAYOUT_DIR)/gated_flops.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|gated_flops:)' $(POWER_LAYOUT_DIR)/gated_flops.log; exit $$status

# The check must fail on a layout whose flops are not behind clock gates.
# The bad layout connects every gated clock net to the gate's own clock.
$(POWER_LAYOUT_DIR)/bypassed.odb: $(POWER_LAYOUT) scripts/bypass_clock_gates.tcl
	@mkdir -p $(POWER_LAYOUT_DIR)
	BYPASS_LAYOUT=$(POWER_LAYOUT) BYPASS_OUTPUT=$@ POWER_LIBERTY="$(POWER_LIBERTY)" \
	  $(call run_layout_script,scripts/bypass_clock_gates.tcl) \
	  > $(POWER_LAYOUT_DIR)/bypass.log 2>&1 || { tail -5 $(POWER_LAYOUT_DIR)/bypass.log; exit 1; }

.PHONY: gated-flops-bad
gated-flops-bad: $(POWER_LAYOUT_DIR)/bypassed.odb
	@if GATED_FLOPS_LAYOUT=$< POWER_LIBERTY="$(POWER_LIBERTY)" \
	     $(call run_layout_script,scripts/gated_flops.tcl) > $(POWER_LAYOUT_DIR)/gated_flops_bad.log 2>&1; \
	  then echo "gated-flops-bad: the check passed a layout without clock gates"; exit 1; fi
	@grep -q "^FAIL gated flop share" $(POWER_LAYOUT_DIR)/gated_flops_bad.log || \
	  { echo "gated-flops-bad: not found: gated flop share"; tail -5 $(POWER_LAYOUT_DIR)/gated_flops_bad.log; exit 1; }
	@echo "gated-flops-bad: the planted fault was found"
