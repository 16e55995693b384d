# ------------------------------------------------------------------
# checks.mk
# Simulator of the gate-level checks
# ------------------------------------------------------------------

# Run as SCRIPT TOP CHAINS FILES, with SIM_EXE from tools.mk in its
# environment
GATE_SIMULATOR := $(TOOLS_DIR)/gate_sim.sh
