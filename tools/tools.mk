# ------------------------------------------------------------------
# tools.mk
# Tool commands and tool-facing flow variables
# ------------------------------------------------------------------

# Every command line that names a tool is defined here, so that the
# Makefile and flow/config.mk stay free of tool names.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_EXE ?= gatesyn

# $(call synthesize,OUTPUT_DIR): netlist, synchronizer list and reports
define synthesize
	SYNTH_TOP=$(DESIGN) \
	SYNTH_FILE_LIST=$(abspath $(RTL_FILE_LIST)) \
	SYNTH_OUTPUT_DIR=$(abspath $(1)) \
	SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_PERIOD=$(GRADE_PERIOD) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	SYNTH_LEF="$(SYNTH_LEF)" \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	$(SYNTH_EXE) --run-record $(abspath $(1))/run_record.json $(TOOLS_DIR)/synth.tcl > $(abspath $(1))/synth.log 2>&1 || \
	  { tail -20 $(abspath $(1))/synth.log; exit 1; }
endef

SYNTH_SCRIPT_FILES = $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk

# ==================================================================
# Place and route
# ==================================================================

# The flow's own OpenROAD steps run in the router.
export OPENROAD_EXE := $(shell command -v laypnr)

# The flow takes the synthesized netlist as it stands.
export SYNTH_NETLIST_FILES = $(abspath $(FLOW_BUILD))/synth/$(DESIGN).v

# Hold repair pads only the ends that miss the margin. By default the
# router also keeps slack in hand at ends that meet it: after global
# routing 112 ends, the worst 0.047 ns short, took 835 hold cells.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Optimization settings of the router's own, kept in the database from
# the floorplan on
export LAYOUT_OPTIONS_TCL = $(TOOLS_DIR)/layout_options.tcl

# A short script in the router, run as $(call run_layout_script,SCRIPT)
run_layout_script = $(OPENROAD_EXE) -exit -no_splash $(1)

# ==================================================================
# Simulation and equivalence
# ==================================================================

SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# ==================================================================
# Pictures and database checks
# ==================================================================

# The router draws no pictures, so layouts go to OpenROAD's viewer as DEF.
draw_layout = QT_QPA_PLATFORM=offscreen timeout 300 openroad -exit -no_splash $(1)

# Checks that read a DEF with the kit's LEF files
run_check_script = openroad -exit -no_splash $(1)
