# ------------------------------------------------------------------
# signoff.mk
# Whole sign-off with the project's own checks
# ------------------------------------------------------------------

# Every release is built and signed off: the frozen release 1.0
# database, release 1.1's ECO layout, and release 1.2's copy on that
# layout. The project's own checks judge the ECO layout, which is the
# newest and the one handed over. Every check runs even when an earlier
# one fails, so that one call gives the whole list of misses.

SIGNOFF_RUNS   = signoff-run signoff-run-eco signoff-run-eco2
SIGNOFF_CHECKS = check-floorplan check-scan check-x check-tm2 clock-report gated-flops handoff handoff-compare
SIGNOFF_POWER  = power-breakdown

# The newest ECO layout, release 1.2's, is checked as built, without
# the flow's stages. The tree and the repairs of the release layout
# brought its utilization from 52.0 % after placement to this figure
# (spec section 13).
ECO_UTILIZATION = 55.4
ECO_CHECK_VARS  = FLOW_BUILD=$(ECO2_BUILD) LAYOUT_FINISHED= LAYOUT_GDS= FLOORPLAN_STAGE= \
                  FLOORPLAN_DEF=$(ECO2_RESULTS)/6_final.def CHECK_UTILIZATION=$(ECO_UTILIZATION) \
                  POWER_STAGE=final HANDOFF_DEPENDS=

.PHONY: signoff signoff-checks
signoff: gds eco-gds eco2-gds
	@failed=""; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "signoff: $$run"; \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed signoff-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# The project's checks and power on the newest layout
signoff-checks: eco2-gds
	@failed=""; \
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_POWER); do \
	  echo "signoff: $$check on the release 1.2 layout"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every check passed"
