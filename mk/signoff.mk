# ------------------------------------------------------------------
# signoff.mk
# Whole sign-off with the project's own checks
# ------------------------------------------------------------------

# Every check runs even when an earlier one fails, so that one call
# gives the whole list of misses. The target fails if any of them did.

SIGNOFF_CHECKS = signoff-run check-floorplan check-scan check-x check-tm2 clock-report gated-flops handoff
SIGNOFF_POWER  = power-breakdown

.PHONY: signoff
signoff: gds
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "signoff: $(SIGNOFF_POWER) on the routed layout"; \
	$(MAKE) --no-print-directory $(SIGNOFF_POWER) POWER_STAGE=final || failed="$$failed $(SIGNOFF_POWER)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"
