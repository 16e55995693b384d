# ------------------------------------------------------------------
# power.mk
# Power simulation and trial lane-count synthesis commands
# ------------------------------------------------------------------

POWER_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# $(call simulate_activity,FILE_LIST,CASE,FIRST_CYCLE,LAST_CYCLE,ACTIVITY,PERIOD_NS)
simulate_activity = sh $(POWER_TOOLS_DIR)/power_activity.sh $(1) $(2) $(3) $(4) $(5) $(6)

POWER_SIM_FILES = $(POWER_TOOLS_DIR)/power_activity.sh $(POWER_TOOLS_DIR)/power.mk

# SYNTH_LANES=N synthesizes at N lanes, for a trial placement in a build
# folder of its own (FLOW_BUILD). The synthesis script runs unchanged
# inside synth_lanes.tcl.
ifneq ($(SYNTH_LANES),)
export SYNTH_LANES
SYNTH_EXE := sh $(POWER_TOOLS_DIR)/synth_lanes.sh
endif
