# ------------------------------------------------------------------
# signoff.mk
# Whole sign-off with the project's own checks
# ------------------------------------------------------------------

# The layout of this tree is built and signed off, and the project's
# own checks and power workloads judge the same layout. Every check
# runs even when an earlier one fails, so that one call gives the
# whole list of misses.

# The layout is signed off at both grades, and the metal-only ECO is
# rehearsed on a copy of it; the power check runs at each grade's clock.
SIGNOFF_RUNS   = $(addprefix signoff-run-,$(GRADES)) signoff-rehearsal
SIGNOFF_CHECKS = check-floorplan check-scan check-x check-tm2 check-spares check-spares-bad clock-report \
                 gated-flops handoff handoff-compare
SIGNOFF_POWER  = $(addprefix power-breakdown-,$(GRADES))
SIGNOFF_VARS   = POWER_STAGE=final

.PHONY: signoff signoff-checks
signoff: gds
	@failed=""; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "signoff: $$run"; \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed signoff-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# The project's checks and power on the final layout
signoff-checks: gds
	@failed=""; \
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_POWER); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every check passed"

# The power check at one grade's clock, on the layout of the flow's grade
.PHONY: $(addprefix power-breakdown-,$(GRADES))
$(addprefix power-breakdown-,$(GRADES)): power-breakdown-%:
	@$(MAKE) --no-print-directory power-breakdown POWER_GRADE=$*
