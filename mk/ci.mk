# ------------------------------------------------------------------
# ci.mk
# Continuous integration and the placed design checks
# ------------------------------------------------------------------

CI_FLOW_BUILD = build/ci/flow
CI_THREADS    = 4
CI_SIGNOFF    = $(GRADE_SIGNOFF)
CI_PLACED_DEF = $(CI_FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN)/base/3_place.def
CI_STEPS      = ci-function
CI_CHAINS     = ci-model ci-flow,ci-equivalence,ci-early
CI_TOOLS     += signoff openroad yosys verilator git patch python3

# ==================================================================
# Steps
# ==================================================================

# Each step is its own target, so that .ci/run can time and count them.
# .ci/run runs CI_STEPS in turn and, beside them, each chain of
# CI_CHAINS (steps joined by commas, in turn): the model check, whose
# longest case runs on one thread for most of its time, and the layout
# steps, on CI_THREADS threads and one for most of theirs. No step
# writes a file that a step beside it reads, but the grade's design
# description, which is replaced whole by the same text. make ci runs
# every step in turn.
comma       := ,
CI_ALL_STEPS = $(CI_STEPS) $(subst $(comma), ,$(CI_CHAINS))

.PHONY: ci ci-tools ci-steps ci-chains $(CI_ALL_STEPS)
ci: ci-tools
	@for step in $(CI_ALL_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

ci-steps:
	@echo $(CI_STEPS)

ci-chains:
	@echo $(CI_CHAINS)

ci-tools:
	@missing=0; \
	for tool in $(CI_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "ci-tools: $$tool is not on PATH"; missing=1; }; \
	done; \
	for variable in PDK_ROOT FLOW_HOME; do \
	  test -d "$$(printenv $$variable)" || { echo "ci-tools: $$variable does not name a folder"; missing=1; }; \
	done; \
	if [ $$missing = 0 ]; then echo "ci-tools: $(words $(CI_TOOLS)) tools found"; fi; \
	exit $$missing

# The cases are generated again into a folder of their own, since the
# function step reads the committed ones at the same time, and each
# committed case folder must equal its new one file by file. Two cases
# take most of the time on one thread each, so two jobs serve.
CI_CASES      = build/ci/cases
CI_MODEL_JOBS = 2

ci-model:
	python3 model/self_test.py
	@test -n "$(LANES)" || { echo "ci-model: no lane count in the top level"; exit 1; }
	@rm -rf $(CI_CASES) && mkdir -p $(CI_CASES)
	python3 model/generate.py --lanes $(LANES) --jobs $(CI_MODEL_JOBS) --output $(CI_CASES)
	@cases=$$(cd tests/cases && ls *.py | sed 's/\.py$$//'); folders=$$(cd tests/cases && ls -d */ | tr -d /); \
	  status=0; \
	  for case in $$cases; do diff -r $(CI_CASES)/$$case tests/cases/$$case > /dev/null || \
	    { diff -r -q $(CI_CASES)/$$case tests/cases/$$case | head -5; status=1; }; done; \
	  for folder in $$folders; do test -f tests/cases/$$folder.py || \
	    { echo "ci-model: tests/cases/$$folder has no case description"; status=1; }; done; \
	  test $$status = 0 || { echo "ci-model: the committed cases differ from the generated ones"; exit 1; }; \
	  echo "ci-model: $$(echo $$cases | wc -w) committed cases equal the generated ones"
	$(MAKE) --no-print-directory grade-designs
	git diff --exit-code -- $(GRADE_DESIGNS)

# SIGNOFF OPEN and PARTIAL exit with 0, so only FAIL and ERROR stop here.
# The mutants repeat the bench many times and take most of CI, so this
# step runs on every core of the machine (15), where the flow's threads
# are pinned. The cases at BENCH_LANES build beside the sign-off runs,
# two jobs for the same reason as the model step's. The bench at both
# lane counts, the three planted-fault targets and the crossing bench at
# both grades build in folders of their own and run side by side, three
# threads each.
CI_FUNCTION_THREADS = 15
CI_LANES_JOBS       = 2
CI_BENCH_JOBS       = 5

# The cases hold the ring windows of clk at 7.3 ns (specification,
# section 20.5). At 6.25 ns the ring run fails on one case, and coverage
# and mutants cannot run behind it, so these checks and the local runs
# with their gate window checks play at 137 MHz, and the bench alone at
# the flow's grade, where the ring run's miss is listed in tb/pending.
# The crossing bench, whose resets meet the crossings at many phases of
# the ring clock, plays at both grades.
CI_FUNCTION_SIGNOFF = $(call grade_signoff,137)

ci-function:
	$(MAKE) --no-print-directory THREADS=$(CI_LANES_JOBS) cases-lanes > build/ci/cases_lanes.log 2>&1 & lanes=$$!; \
	  signoff run $(CI_FUNCTION_SIGNOFF) -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-function && \
	  signoff run $(CI_SIGNOFF) -j $(CI_FUNCTION_THREADS) --only lock,design,bench --out build/signoff/ci-bench-$(GRADE); \
	  status=$$?; wait $$lanes || { tail -20 build/ci/cases_lanes.log; exit 1; }; cat build/ci/cases_lanes.log; exit $$status
	$(MAKE) --no-print-directory THREADS=3 bench-crossings > build/ci/crossings_$(GRADE).log 2>&1 & crossings=$$!; \
	  $(MAKE) --no-print-directory -j $(CI_BENCH_JOBS) --output-sync=target THREADS=3 BENCH_GRADE=137 \
	    bench bench-lanes check-lane-gate-bad check-unit-gates-bad check-gate-windows-bad \
	    bench-crossings check-crossing-holds-bad; status=$$?; \
	  wait $$crossings || status=1; cat build/ci/crossings_$(GRADE).log; exit $$status

ci-flow:
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW_BUILD) THREADS=$(CI_THREADS) \
	  place check-floorplan check-floorplan-bad check-constraints check-constraints-bad
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW_BUILD) THREADS=$(CI_THREADS) \
	  SPARES_DEF=$(abspath $(CI_PLACED_DEF)) check-spares check-spares-bad

ci-equivalence:
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW_BUILD) THREADS=$(CI_THREADS) equivalence

ci-early:
	@test -f $(CI_PLACED_DEF) || { echo "ci-early: no placed design $(CI_PLACED_DEF)"; exit 1; }
	signoff run $(CI_SIGNOFF) -j $(CI_THREADS) --early $(CI_PLACED_DEF) --out build/signoff/ci-early

# ==================================================================
# Constraints, macros and supplies of the placed design
# ==================================================================

CHECK_CONSTRAINTS_ENV = CHECK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
                        CHECK_LIBERTY="$(SLOW_LIB_FILES)"

.PHONY: check-constraints
check-constraints: place
	$(CHECK_CONSTRAINTS_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_SDC="$(FUNC_SDC) $(SHIFT_SDC)" \
	  $(call run_check_script,scripts/check_constraints.tcl)

# The check must fail on a bad design. The bad copies are made from the
# placed design: the SDC loses the verdict output delays and names a port
# that does not exist, rec_bank1 is moved onto rec_bank0 and one grid
# unit off, and the SRAM array supply pins lose their net.
BAD_CONSTRAINTS_DIR    = $(FLOW_WORK)/check_constraints_bad
BAD_CONSTRAINTS_FAULTS = "constraints func" "unconstrained func" "macro rec_bank1.u_macro" "supply pins"

.PHONY: check-constraints-bad
check-constraints-bad: place
	@rm -rf $(BAD_CONSTRAINTS_DIR)
	@mkdir -p $(BAD_CONSTRAINTS_DIR)
	@grep -v 'set_output_delay.*verdict_outputs' $(FUNC_SDC) > $(BAD_CONSTRAINTS_DIR)/func.sdc
	@echo 'set_input_delay 1.0 -clock clk [get_ports smp_strobe]' >> $(BAD_CONSTRAINTS_DIR)/func.sdc
	@awk '/^ *- rec_bank0\.u_macro / { for (i = 1; i < NF; i++) if ($$i == "(") { x = $$(i + 1); y = $$(i + 2) } } \
	      /^ *- rec_bank1\.u_macro / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) = x + 1; $$(i + 2) = y } } \
	      { sub(/ \( \* VDDARRAY! \)/, ""); print }' \
	  $(PLACED_DEF) > $(BAD_CONSTRAINTS_DIR)/placed.def
	@if $(CHECK_CONSTRAINTS_ENV) CHECK_DEF=$(BAD_CONSTRAINTS_DIR)/placed.def CHECK_SDC=$(BAD_CONSTRAINTS_DIR)/func.sdc \
	     $(call run_check_script,scripts/check_constraints.tcl) > $(BAD_CONSTRAINTS_DIR)/check.log 2>&1; \
	  then echo "check-constraints-bad: the check passed a bad design"; exit 1; fi
	@grep -q "^check_constraints: [0-9]* passed, [1-9][0-9]* failed" $(BAD_CONSTRAINTS_DIR)/check.log || \
	  { tail -20 $(BAD_CONSTRAINTS_DIR)/check.log; echo "check-constraints-bad: the check did not run to its end"; exit 1; }
	@for fault in $(BAD_CONSTRAINTS_FAULTS); do \
	  grep "^FAIL $$fault" $(BAD_CONSTRAINTS_DIR)/check.log || \
	    { echo "check-constraints-bad: not found: $$fault"; exit 1; }; \
	done
	@echo "check-constraints-bad: every planted fault was found"
