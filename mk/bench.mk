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
# clock gates run with it, and so do the window check of
# tb/gate_windows.sv and the hold check of the crossings' data
# registers in tb/crossing_holds.sv, which the sign-off's bench does
# not take.
GATE_CHECK_MESSAGES = (lane|statistics|scheduler|queue|SRAM) gate:|gate window:|crossing hold:

# The compute clock runs at the period of BENCH_GRADE, the flow's grade
# unless given.
BENCH_GRADE  ?= $(GRADE)
BENCH_PERIOD  = $(call grade_period,$(BENCH_GRADE))

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_BUILD) -Mdir $(BENCH_DIR)/obj -f tb/files.f -f tb/kit_models.f > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	@python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench: design.json lists no run"; exit 1; }
	@test -n "$(BENCH_PERIOD)" || { echo "bench: grade $(BENCH_GRADE) has no period"; exit 1; }
	@failed=0; while read -r plusargs; do \
	  run=$$(echo $$plusargs | sed 's/^+test=//; s/ .*//'); \
	  $(BENCH_DIR)/obj/Vsprt_verifier_tb $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q -E "$(GATE_CHECK_MESSAGES)" $(BENCH_DIR)/$$run.log && \
	     grep -q "^clk period $(BENCH_PERIOD)0* ns" $(BENCH_DIR)/$$run.log; \
	  then echo "PASS $$run at $(BENCH_PERIOD) ns"; else echo "FAIL $$run"; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# ==================================================================
# Cases
# ==================================================================

# The model builds every case for the top level's lane count, or the
# cases named in CASES.
CASES ?=

.PHONY: cases
cases:
	@test -n "$(LANES)" || { echo "cases: no lane count in the top level"; exit 1; }
	python3 model/generate.py --lanes $(LANES) --jobs $(THREADS) $(CASES)

# ==================================================================
# Runs at another lane count
# ==================================================================

# At 6 lanes a selection that waits for a cut first pass always starts
# by cycle 40, so the waiting and cut-pass launches of the selector act
# only at 7 lanes or more. A copy of the RTL at BENCH_LANES plays the
# runs that hold the cut and intake cases, with every case of their
# chains built by the model for that lane count.
BENCH_LANES       ?= 8
BENCH_LANES_DIR    = $(BENCH_DIR)/lanes_$(BENCH_LANES)
BENCH_LANES_CASES  = $(BENCH_LANES_DIR)/cases
BENCH_LANES_RUNS   = idle two_lanes epochs reinit

# The runs and the cases of their chains, from design.json
bench_lanes_runs = python3 -c 'import json, sys; runs = sys.argv[1].split(); \
  [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"] \
   if entry.split()[0].removeprefix("+test=") in runs]' "$(BENCH_LANES_RUNS)"

# CI builds these cases beside its own, so bench-lanes builds them only
# where they are missing.
.PHONY: cases-lanes bench-lanes
cases-lanes:
	@rm -rf $(BENCH_LANES_CASES) && mkdir -p $(BENCH_LANES_CASES)
	@$(bench_lanes_runs) | sed 's/+test=//; s/+then=//; s/:/ /g' | tr ' ' '\n' | grep . > $(BENCH_LANES_DIR)/cases.txt
	python3 model/generate.py --lanes $(BENCH_LANES) --jobs $(THREADS) --output $(BENCH_LANES_CASES) \
	  $$(cat $(BENCH_LANES_DIR)/cases.txt) > $(BENCH_LANES_DIR)/cases.log 2>&1 || \
	  { tail -20 $(BENCH_LANES_DIR)/cases.log; rm -rf $(BENCH_LANES_CASES); exit 1; }
	@echo "cases-lanes: $$(wc -l < $(BENCH_LANES_DIR)/cases.txt) cases at $(BENCH_LANES) lanes"

bench-lanes:
	@test -d $(BENCH_LANES_CASES) || $(MAKE) --no-print-directory cases-lanes
	@rm -rf $(BENCH_LANES_DIR)/rtl $(BENCH_LANES_DIR)/obj && mkdir -p $(BENCH_LANES_DIR)/rtl
	@cp rtl/*.sv $(BENCH_LANES_DIR)/rtl/
	@sed -i 's/^\( *parameter int LANES = \)$(LANES)$$/\1$(BENCH_LANES)/' $(BENCH_LANES_DIR)/rtl/*.sv
	@grep -q '^ *parameter int LANES = $(BENCH_LANES)$$' $(BENCH_LANES_DIR)/rtl/$(DESIGN).sv || \
	  { echo "bench-lanes: LANES could not be set to $(BENCH_LANES) in the copy"; exit 1; }
	@$(bench_lanes_runs) > $(BENCH_LANES_DIR)/runs.txt
	@test "$$(wc -l < $(BENCH_LANES_DIR)/runs.txt)" = "$(words $(BENCH_LANES_RUNS))" || \
	  { echo "bench-lanes: design.json does not list every run of $(BENCH_LANES_RUNS)"; exit 1; }
	@sed -e 's|^rtl/|$(BENCH_LANES_DIR)/rtl/|' rtl/files.f > $(BENCH_LANES_DIR)/rtl.f
	@grep -v '^-f rtl/files.f' tb/files.f > $(BENCH_LANES_DIR)/bench.f
	$(BENCH_BUILD) -Mdir $(BENCH_LANES_DIR)/obj -f $(BENCH_LANES_DIR)/rtl.f -f $(BENCH_LANES_DIR)/bench.f \
	  -f tb/kit_models.f > $(BENCH_LANES_DIR)/build.log 2>&1 || { tail -20 $(BENCH_LANES_DIR)/build.log; exit 1; }
	@failed=0; while read -r plusargs; do \
	  run=$$(echo $$plusargs | sed 's/^+test=//; s/ .*//'); \
	  $(BENCH_LANES_DIR)/obj/Vsprt_verifier_tb $$plusargs +cases=$(BENCH_LANES_CASES) +period_ns=$(BENCH_PERIOD) > $(BENCH_LANES_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LANES_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	     grep -q "LANES $(BENCH_LANES)$$" $(BENCH_LANES_DIR)/$$run.log && \
	     ! grep -q -E "$(GATE_CHECK_MESSAGES)" $(BENCH_LANES_DIR)/$$run.log; \
	  then echo "PASS $$run at $(BENCH_LANES) lanes"; else echo "FAIL $$run at $(BENCH_LANES) lanes"; failed=1; fi; \
	done < $(BENCH_LANES_DIR)/runs.txt; exit $$failed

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

# ==================================================================
# First-level gate windows
# ==================================================================

# tb/gate_windows.sv reports a first-level gate that is enabled while
# none of the terms of its window is set. The RTL's own checks act only
# while a gate is off, so they cannot see an enable stuck at 1. In a
# copy of the RTL, each first-level enable is held at 1 while a plusarg
# names its gate, so that one build serves a run for each gate. The
# target passes only when the window check fires in every run.
GATE_WINDOW_BAD_DIR   = $(BENCH_DIR)/gate_windows_bad
GATE_WINDOW_BAD_RUN   = workload
GATE_WINDOW_BAD_GATES = lane statistics scheduler queue SRAM

# $(call stick_enable,ENABLE,GATE,FILE): ENABLE is 1 with +stuck_GATE
stick_enable = sed -i 's/assign $(1) = /assign $(1) = $$test$$plusargs("stuck_$(2)") | /' $(GATE_WINDOW_BAD_DIR)/rtl/$(3).sv

.PHONY: check-gate-windows-bad
check-gate-windows-bad:
	@rm -rf $(GATE_WINDOW_BAD_DIR) && mkdir -p $(GATE_WINDOW_BAD_DIR)/rtl
	@cp rtl/*.sv $(GATE_WINDOW_BAD_DIR)/rtl/
	@$(call stick_enable,lane_enable,lane,correlator_lane)
	@$(call stick_enable,statistics_enable,statistics,statistics_unit)
	@$(call stick_enable,scheduler_enable,scheduler,dwell_scheduler)
	@$(call stick_enable,queue_enable,queue,verdict_queue)
	@$(call stick_enable,sram_enable,SRAM,sram_256x64)
	@for file in correlator_lane statistics_unit dwell_scheduler verdict_queue sram_256x64; do \
	  grep -q 'plusargs("stuck_' $(GATE_WINDOW_BAD_DIR)/rtl/$$file.sv || \
	    { echo "check-gate-windows-bad: the fault could not be planted in $$file"; exit 1; }; \
	done
	@sed -e 's|^rtl/|$(GATE_WINDOW_BAD_DIR)/rtl/|' rtl/files.f > $(GATE_WINDOW_BAD_DIR)/rtl.f
	@grep -v '^-f rtl/files.f' tb/files.f > $(GATE_WINDOW_BAD_DIR)/bench.f
	$(BENCH_BUILD) -Mdir $(GATE_WINDOW_BAD_DIR)/obj -f $(GATE_WINDOW_BAD_DIR)/rtl.f -f $(GATE_WINDOW_BAD_DIR)/bench.f \
	  -f tb/kit_models.f > $(GATE_WINDOW_BAD_DIR)/build.log 2>&1 || { tail -20 $(GATE_WINDOW_BAD_DIR)/build.log; exit 1; }
	@for gate in $(GATE_WINDOW_BAD_GATES); do \
	  log=$(GATE_WINDOW_BAD_DIR)/$$gate.log; \
	  $(GATE_WINDOW_BAD_DIR)/obj/Vsprt_verifier_tb +test=$(GATE_WINDOW_BAD_RUN) +stuck_$$gate > $$log 2>&1; \
	  grep -m 1 "gate window: $$gate gate enabled outside its window" $$log || \
	    { tail -5 $$log; echo "check-gate-windows-bad: did not fire: $$gate gate"; exit 1; }; \
	done
	@echo "check-gate-windows-bad: every planted fault was found"

# ==================================================================
# Crossing holds
# ==================================================================

# tb/crossing_resets_tb.sv meets the status snapshot and the memory
# access crossing with compute resets at many phases of ring_clk, and
# tb/crossing_holds.sv, bound into the crossings, reports a data
# register that changes while the other side can take it. The bench
# runs at the period of BENCH_GRADE.
CROSSING_DIR     = $(BENCH_DIR)/crossings_$(BENCH_GRADE)
CROSSING_BUILD   = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
                   --top-module crossing_resets_tb
CROSSING_SOURCES = tb/ring_register_pkg.sv tb/crossing_resets_tb.sv tb/crossing_holds.sv

# $(call crossing_bench,DIR,RTL_LIST): build the bench in DIR and run it
# once, its log in DIR/run.log
define crossing_bench
	$(CROSSING_BUILD) -Mdir $(1)/obj -f $(2) $(CROSSING_SOURCES) -f tb/kit_models.f > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }
	@test -n "$(BENCH_PERIOD)" || { echo "crossings: grade $(BENCH_GRADE) has no period"; exit 1; }
	@$(1)/obj/Vcrossing_resets_tb +period_ns=$(BENCH_PERIOD) +verilator+error+limit+100000 > $(1)/run.log 2>&1; \
	  grep -q "^clk period $(BENCH_PERIOD)0* ns" $(1)/run.log || { tail -5 $(1)/run.log; echo "crossings: the run did not take $(BENCH_PERIOD) ns"; exit 1; }
endef

.PHONY: bench-crossings
bench-crossings:
	@rm -rf $(CROSSING_DIR) && mkdir -p $(CROSSING_DIR)
	$(call crossing_bench,$(CROSSING_DIR),rtl/files.f)
	@if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(CROSSING_DIR)/run.log | tail -1)" = "BENCH PASS" ] && \
	   ! grep -q -E "crossing hold:|%Error|%Fatal" $(CROSSING_DIR)/run.log; \
	then echo "PASS crossings at $(BENCH_PERIOD) ns"; \
	else grep -m 3 -E "crossing hold:|BENCH FAIL|%Error" $(CROSSING_DIR)/run.log; echo "FAIL crossings"; exit 1; fi

# In a copy of the RTL the compute side starts the status snapshot and
# takes memory accesses at once after a compute reset, without its
# settle time. The target passes only when the bench then reports both
# crossings.
CROSSING_BAD_DIR       = $(BENCH_DIR)/crossings_bad_$(BENCH_GRADE)
CROSSING_BAD_CROSSINGS = status snapshot:memory answer

.PHONY: check-crossing-holds-bad
check-crossing-holds-bad:
	@rm -rf $(CROSSING_BAD_DIR) && mkdir -p $(CROSSING_BAD_DIR)/rtl
	@cp rtl/*.sv $(CROSSING_BAD_DIR)/rtl/
	@sed -i 's/^\( *assign compute_settled = \).*;$$/\11'"'"'b1;/' $(CROSSING_BAD_DIR)/rtl/ring_slave.sv
	@grep -q "^ *assign compute_settled = 1'b1;$$" $(CROSSING_BAD_DIR)/rtl/ring_slave.sv || \
	  { echo "check-crossing-holds-bad: the fault could not be planted in ring_slave"; exit 1; }
	@sed -e 's|^rtl/|$(CROSSING_BAD_DIR)/rtl/|' rtl/files.f > $(CROSSING_BAD_DIR)/rtl.f
	$(call crossing_bench,$(CROSSING_BAD_DIR),$(CROSSING_BAD_DIR)/rtl.f)
	@crossings="$(CROSSING_BAD_CROSSINGS)"; IFS=:; for crossing in $$crossings; do \
	  count=$$(grep -c "crossing hold: $$crossing data changed" $(CROSSING_BAD_DIR)/run.log); \
	  test "$$count" -gt 0 || { tail -5 $(CROSSING_BAD_DIR)/run.log; echo "check-crossing-holds-bad: did not fire: $$crossing"; exit 1; }; \
	  echo "check-crossing-holds-bad: $$crossing: $$count changes found"; \
	done
	@echo "check-crossing-holds-bad: every planted fault was found at $(BENCH_PERIOD) ns"
