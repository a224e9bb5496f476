# Whole sign-off of the four levels, release 1.0, the CRC ECO on it, the
# 64-link derivative and the slot throttle ECO on it: the layout to GDS, the
# sign-off command on it, and the project's own checks of the targets that
# the command does not measure

SIGNOFF_CHECKS = signoff-run flow-checks clock-report reset-report occ-sim scan-sim reset-x idle-power \
  $(ECO_SIGNOFF_CHECKS) $(DERIVATIVE_SIGNOFF_CHECKS) $(SLOTS_SIGNOFF_CHECKS)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff-run: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(SIGNOFF_LEVEL) $(SIGNOFF_ARGS)

signoff: $(BUILD)/6_final.gds
	@passed=0; failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "signoff: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff signoff-run
