# ------------------------------------------------------------------
# checks.mk
# Gate-level scan, reset and TopMetal2 checks
# ------------------------------------------------------------------

CHECKS_DIR := $(abspath build/checks)

# ==================================================================
# Netlist of the layout
# ==================================================================

# The newest layout of the flow, unless CHECK_LAYOUT names another
CHECK_LAYOUTS := $(wildcard $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/3_place.odb)
ifndef CHECK_LAYOUT
CHECK_LAYOUT := $(firstword $(if $(CHECK_LAYOUTS),$(shell ls -t $(CHECK_LAYOUTS))) $(FLOW_RESULTS)/3_place.odb)
endif
CHECK_NETLIST := $(CHECKS_DIR)/netlist/$(DESIGN).v
SCAN_REPORT   ?= $(FLOW_REPORTS)/scan_chains.rpt

# Rewritten on every call, so that a check never reads an older layout
$(CHECK_NETLIST): FORCE
	@test -f $(CHECK_LAYOUT) || { echo "check-netlist: no layout $(CHECK_LAYOUT)"; exit 1; }
	@mkdir -p $(@D)
	@echo "check-netlist: $(CHECK_LAYOUT)"
	@CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_NETLIST=$@ $(call run_layout_script,scripts/gate_netlist.tcl) \
	  > $(@D)/gate_netlist.log 2>&1 || { tail -20 $(@D)/gate_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "check-netlist: no netlist written"; exit 1; }

# ==================================================================
# Scan shift
# ==================================================================

SCAN_CUT_CHAIN = $(shell expr $(SCAN_CHAINS) / 2)

.PHONY: check-scan check-scan-bad
check-scan: $(CHECK_NETLIST)
	SIM_EXE=$(SIM_EXE) python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --chains $(SCAN_REPORT) \
	  --simulator $(GATE_SIMULATOR) --work $(CHECKS_DIR)/scan

# Passes only when the run ended and found the cut chain alone
check-scan-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan-bad
	@if SIM_EXE=$(SIM_EXE) python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --chains $(SCAN_REPORT) \
	     --simulator $(GATE_SIMULATOR) --work $(CHECKS_DIR)/scan-bad --cut-chain $(SCAN_CUT_CHAIN) \
	     > $(CHECKS_DIR)/scan-bad/check.log 2>&1; \
	  then echo "check-scan-bad: the check passed a netlist with a cut chain"; exit 1; fi
	@cat $(CHECKS_DIR)/scan-bad/check.log
	@grep -q "^FAIL chain $(SCAN_CUT_CHAIN):" $(CHECKS_DIR)/scan-bad/check.log && \
	 grep -q "^scan_shift: [0-9]* passed, 1 failed$$" $(CHECKS_DIR)/scan-bad/check.log || \
	  { echo "check-scan-bad: the run did not end on exactly the cut chain"; exit 1; }
	@echo "check-scan-bad: the cut in chain $(SCAN_CUT_CHAIN) was found"

# ==================================================================
# Four-state reset
# ==================================================================

X_TIED_PORT = vrd_valid

.PHONY: check-x check-x-bad
check-x: $(CHECK_NETLIST)
	SIM_EXE=$(SIM_EXE) python3 scripts/four_state_sim.py --netlist $(CHECK_NETLIST) \
	  --simulator $(GATE_SIMULATOR) --work $(CHECKS_DIR)/x

check-x-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/x-bad
	@if SIM_EXE=$(SIM_EXE) python3 scripts/four_state_sim.py --netlist $(CHECK_NETLIST) \
	     --simulator $(GATE_SIMULATOR) --work $(CHECKS_DIR)/x-bad --tie-reset $(X_TIED_PORT) \
	     > $(CHECKS_DIR)/x-bad/check.log 2>&1; \
	  then echo "check-x-bad: the check passed a netlist with a flop out of reset"; exit 1; fi
	@cat $(CHECKS_DIR)/x-bad/check.log
	@grep -q "^FAIL $(X_TIED_PORT):" $(CHECKS_DIR)/x-bad/check.log && \
	 grep -q "^four_state: [0-9]* passed, 1 failed$$" $(CHECKS_DIR)/x-bad/check.log || \
	  { echo "check-x-bad: the run did not end on exactly $(X_TIED_PORT)"; exit 1; }
	@echo "check-x-bad: $(X_TIED_PORT) was found unknown"

# ==================================================================
# TopMetal2
# ==================================================================

CHECK_GDS ?= $(FLOW_RESULTS)/6_final.gds
TM2_DIR   := $(CHECKS_DIR)/tm2

.PHONY: check-tm2 check-tm2-bad
check-tm2:
	@test -n "$(PYTHON_EXE)" || { echo "check-tm2: PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_EXE) scripts/no_topmetal2.py $(CHECK_GDS)

# A small layout of its own passes, and its copy with one box fails.
check-tm2-bad:
	@test -n "$(PYTHON_EXE)" || { echo "check-tm2-bad: PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(TM2_DIR)
	@$(PYTHON_EXE) scripts/no_topmetal2.py --write-sample $(TM2_DIR)/sample.gds
	@$(PYTHON_EXE) scripts/no_topmetal2.py --add-box $(TM2_DIR)/sample_topmetal2.gds $(TM2_DIR)/sample.gds
	@$(PYTHON_EXE) scripts/no_topmetal2.py $(TM2_DIR)/sample.gds > $(TM2_DIR)/sample.log 2>&1 || \
	  { cat $(TM2_DIR)/sample.log; echo "check-tm2-bad: the check failed a clean layout"; exit 1; }
	@if $(PYTHON_EXE) scripts/no_topmetal2.py $(TM2_DIR)/sample_topmetal2.gds > $(TM2_DIR)/bad.log 2>&1; \
	  then echo "check-tm2-bad: the check passed a layout with a TopMetal2 box"; exit 1; fi
	@cat $(TM2_DIR)/bad.log
	@grep -q "^FAIL topmetal2:" $(TM2_DIR)/bad.log && \
	 grep -q "^no_topmetal2: [0-9]* passed, 1 failed$$" $(TM2_DIR)/bad.log || \
	  { echo "check-tm2-bad: the run did not end on the TopMetal2 box"; exit 1; }
	@echo "check-tm2-bad: the TopMetal2 box was found"
# ==================================================================
# Spare cells
# ==================================================================

SPARES_DEF  ?= $(FLOW_RESULTS)/6_final.def
SPARES_DIR  := $(CHECKS_DIR)/spares
SPARES_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

.PHONY: check-spares check-spares-bad
check-spares:
	@mkdir -p $(SPARES_DIR)
	python3 scripts/check_spares.py --def $(SPARES_DEF) --lef $(SPARES_LEFS) --listing $(SPARES_DIR)/clusters.tsv

# Eight faults are planted. The first deletes two neighbouring clusters,
# which fail apart and leave cells uncovered, so the expected list holds
# ten lines. This target passes only when the check ran to its end and
# printed each of them.
SPARES_BAD_LINES = 10

check-spares-bad:
	@mkdir -p $(SPARES_DIR)/bad
	python3 scripts/spares_faults.py --def $(SPARES_DEF) --lef $(SPARES_LEFS) \
	  --out $(SPARES_DIR)/bad/faults.def --expect $(SPARES_DIR)/bad/expected.txt
	@test "$$(grep -c '^FAIL ' $(SPARES_DIR)/bad/expected.txt)" -eq $(SPARES_BAD_LINES) || \
	  { echo "check-spares-bad: the expected list does not hold $(SPARES_BAD_LINES) lines"; exit 1; }
	@if python3 scripts/check_spares.py --def $(SPARES_DIR)/bad/faults.def --lef $(SPARES_LEFS) \
	     > $(SPARES_DIR)/bad/check.log 2>&1; \
	  then echo "check-spares-bad: the check passed a layout with planted faults"; exit 1; fi
	@grep "^FAIL" $(SPARES_DIR)/bad/check.log
	@grep -q "^check_spares: [0-9]* passed, [1-9][0-9]* failed$$" $(SPARES_DIR)/bad/check.log || \
	  { tail -3 $(SPARES_DIR)/bad/check.log; echo "check-spares-bad: the check did not run to its end"; exit 1; }
	@while read -r fault; do \
	  grep -q "^$$fault" $(SPARES_DIR)/bad/check.log || { echo "check-spares-bad: not found: $$fault"; exit 1; }; \
	done < $(SPARES_DIR)/bad/expected.txt
	@echo "check-spares-bad: every planted fault was found"
