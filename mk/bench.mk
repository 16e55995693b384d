# ------------------------------------------------------------------
# bench.mk
# Local testbench runs and the clock gate checks
# ------------------------------------------------------------------

BENCH_DIR   := $(abspath build/bench)
BENCH_BUILD  = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
               --top-module sprt_verifier_tb

# ==================================================================
# Runs on the RTL
# ==================================================================

# Every run of the testbench that design.json lists, with its chained
# cases, built as tb/README.rst gives it. The RTL's own checks of its
# clock gates run with it.
GATE_CHECK_MESSAGES = (lane|statistics|scheduler|queue|SRAM) gate:

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_BUILD) -Mdir $(BENCH_DIR)/obj -f tb/files.f -f tb/kit_models.f > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	@python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench: design.json lists no run"; exit 1; }
	@failed=0; while read -r plusargs; do \
	  run=$$(echo $$plusargs | sed 's/^+test=//; s/ .*//'); \
	  $(BENCH_DIR)/obj/Vsprt_verifier_tb $$plusargs > $(BENCH_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q -E "$(GATE_CHECK_MESSAGES)" $(BENCH_DIR)/$$run.log; \
	  then echo "PASS $$run"; else echo "FAIL $$run"; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# ==================================================================
# Lane clock gate
# ==================================================================

# The check inside each lane reports any of the lane's gates enabled
# while the lane gate is off. This target passes only when that check
# fires on a copy of the RTL whose lane gate misses the context loads,
# so that a lane's shadow context gate opens under a closed lane gate.
LANE_GATE_BAD_DIR  = $(BENCH_DIR)/lane_gate_bad
LANE_GATE_BAD_RUN  = two_lanes

.PHONY: check-lane-gate-bad
check-lane-gate-bad:
	@rm -rf $(LANE_GATE_BAD_DIR) && mkdir -p $(LANE_GATE_BAD_DIR)/rtl
	@cp rtl/*.sv $(LANE_GATE_BAD_DIR)/rtl/
	@sed -i 's/assign lane_enable = ctx_load | /assign lane_enable = /' $(LANE_GATE_BAD_DIR)/rtl/correlator_lane.sv
	@if cmp -s rtl/correlator_lane.sv $(LANE_GATE_BAD_DIR)/rtl/correlator_lane.sv; \
	  then echo "check-lane-gate-bad: the fault could not be planted"; exit 1; fi
	@sed -e 's|^rtl/|$(LANE_GATE_BAD_DIR)/rtl/|' rtl/files.f > $(LANE_GATE_BAD_DIR)/rtl.f
	@grep -v '^-f rtl/files.f' tb/files.f > $(LANE_GATE_BAD_DIR)/bench.f
	$(BENCH_BUILD) -Mdir $(LANE_GATE_BAD_DIR)/obj -f $(LANE_GATE_BAD_DIR)/rtl.f -f $(LANE_GATE_BAD_DIR)/bench.f \
	  -f tb/kit_models.f > $(LANE_GATE_BAD_DIR)/build.log 2>&1 || { tail -20 $(LANE_GATE_BAD_DIR)/build.log; exit 1; }
	@$(LANE_GATE_BAD_DIR)/obj/Vsprt_verifier_tb +test=$(LANE_GATE_BAD_RUN) > $(LANE_GATE_BAD_DIR)/run.log 2>&1; \
	  grep -m 1 "lane gate:" $(LANE_GATE_BAD_DIR)/run.log || \
	  { tail -5 $(LANE_GATE_BAD_DIR)/run.log; echo "check-lane-gate-bad: the check did not fire"; exit 1; }
	@echo "check-lane-gate-bad: the planted fault was found"

# ==================================================================
# Unit and SRAM clock gates
# ==================================================================

# Each first-level gate has two checks: no gate below it may be enabled
# while it is off, and no register that it clocks directly may have a
# next state other than its own. In a copy of the RTL, one term of each
# gate's enable is dropped while a plusarg names that gate, so that one
# build serves a run for each gate. The target passes only when both
# checks fire in every run.
UNIT_GATE_BAD_DIR   = $(BENCH_DIR)/unit_gates_bad
UNIT_GATE_BAD_RUN   = workload
UNIT_GATE_BAD_UNITS = statistics scheduler queue SRAM

# $(call drop_term,BEFORE,TERM,AFTER,UNIT,FILE): TERM, between BEFORE
# and AFTER, counts only without +drop_UNIT
drop_term = sed -i 's/$(1)$(2)$(3)/$(1)($(2) \& !$$test$$plusargs("drop_$(4)"))$(3)/' $(UNIT_GATE_BAD_DIR)/rtl/$(5).sv

.PHONY: check-unit-gates-bad
check-unit-gates-bad:
	@rm -rf $(UNIT_GATE_BAD_DIR) && mkdir -p $(UNIT_GATE_BAD_DIR)/rtl
	@cp rtl/*.sv $(UNIT_GATE_BAD_DIR)/rtl/
	@$(call drop_term, | ,transfer, | ,statistics,statistics_unit)
	@$(call drop_term, | ,epoch_started, | ,scheduler,dwell_scheduler)
	@$(call drop_term,= ,write, | ,queue,verdict_queue)
	@$(call drop_term, | ,read_pending,;,SRAM,sram_256x64)
	@for file in statistics_unit dwell_scheduler verdict_queue sram_256x64; do \
	  grep -q 'plusargs("drop_' $(UNIT_GATE_BAD_DIR)/rtl/$$file.sv || \
	    { echo "check-unit-gates-bad: the fault could not be planted in $$file"; exit 1; }; \
	done
	@sed -e 's|^rtl/|$(UNIT_GATE_BAD_DIR)/rtl/|' rtl/files.f > $(UNIT_GATE_BAD_DIR)/rtl.f
	@grep -v '^-f rtl/files.f' tb/files.f > $(UNIT_GATE_BAD_DIR)/bench.f
	$(BENCH_BUILD) -Mdir $(UNIT_GATE_BAD_DIR)/obj -f $(UNIT_GATE_BAD_DIR)/rtl.f -f $(UNIT_GATE_BAD_DIR)/bench.f \
	  -f tb/kit_models.f > $(UNIT_GATE_BAD_DIR)/build.log 2>&1 || { tail -20 $(UNIT_GATE_BAD_DIR)/build.log; exit 1; }
	@for unit in $(UNIT_GATE_BAD_UNITS); do \
	  log=$(UNIT_GATE_BAD_DIR)/$$unit.log; \
	  $(UNIT_GATE_BAD_DIR)/obj/Vsprt_verifier_tb +test=$(UNIT_GATE_BAD_RUN) +drop_$$unit +verilator+error+limit+100000 \
	    > $$log 2>&1; \
	  for check in "$$unit gate: inner gates" "$$unit gate: registers"; do \
	    grep -m 1 "$$check" $$log || \
	      { tail -5 $$log; echo "check-unit-gates-bad: did not fire: $$check"; exit 1; }; \
	  done; \
	done
	@echo "check-unit-gates-bad: every planted fault was found"
