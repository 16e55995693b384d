# ------------------------------------------------------------------
# bench.mk
# Local testbench runs and the lane clock gate check
# ------------------------------------------------------------------

BENCH_DIR   := $(abspath build/bench)
# A run named FIRST:NEXT plays case NEXT after case FIRST, as +then does
BENCH_RUNS  := workload idle two_lanes noise_floor backpressure epochs:round_robin config slots ring resets \
               code_phase reinit
BENCH_BUILD  = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
               --top-module sprt_verifier_tb

# ==================================================================
# Runs on the RTL
# ==================================================================

# Every run of the testbench, built as tb/README.rst gives it. The RTL's
# own checks, such as that of the lane clock gates, run with it.
.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	$(BENCH_BUILD) -Mdir $(BENCH_DIR)/obj -f tb/files.f -f tb/kit_models.f > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	@failed=0; for pair in $(BENCH_RUNS); do \
	  run=$${pair%%:*}; next=$${pair#$$run}; \
	  $(BENCH_DIR)/obj/Vsprt_verifier_tb +test=$$run $${next:++then=$${next#:}} > $(BENCH_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q "lane gate:" $(BENCH_DIR)/$$run.log; \
	  then echo "PASS $$run"; else echo "FAIL $$run"; failed=1; fi; \
	done; exit $$failed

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
