# Landing checks: the reference model, the bench under sign-off (the 48-link
# RTL, the 64-link RTL and the clock-gated RTL), for each of the three levels
# the flow through placement with its checks, the floorplan check, the early
# sign-off on the placed DEF and equivalence, the project's own simulations
# for the 48-link chip, the clock-gated chip's bench entry and side-by-side
# run against the 64-link RTL, and the request-path bench on the three lines
# with its trial on the unfixed RTL. Every check runs, and the summary line
# counts them.

CI_CHECKS := model-test bench-signoff ci-flow check-floorplan early equivalence occ-sim reset-x scan-sim \
  derivative-model-test derivative-bench-signoff derivative-ci-flow derivative-check-floorplan derivative-early \
  derivative-equivalence digest-test gating-bench-signoff gating-bench-entry power-side-by-side \
  gating-ci-flow gating-check-floorplan gating-early gating-equivalence extra-bench extra-bench-trial

# The 48-link model's tests, and its cases against the ones that its
# generator writes in a scratch copy
MODEL_CASES_SCRATCH := build/model_test/cases_scratch

model-test: $(LINE48_SOURCE)/applied
	cd $(LINE48_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	rm -rf $(MODEL_CASES_SCRATCH) && mkdir -p $(MODEL_CASES_SCRATCH)
	cp -r $(LINE48_SOURCE)/model $(LINE48_SOURCE)/tests $(MODEL_CASES_SCRATCH)/
	find $(MODEL_CASES_SCRATCH) -name __pycache__ -prune -exec rm -rf {} +
	cd $(MODEL_CASES_SCRATCH) && python3 tests/gen_cases.py > /dev/null
	diff -r $(LINE48_SOURCE)/tests/cases $(MODEL_CASES_SCRATCH)/tests/cases \
	  || { echo "model-test: the 48-link cases are not what the generator writes"; exit 1; }

digest-test:
	python3 -m pytest -q tests/test_gds_digest.py

cases:
	python3 tests/gen_cases.py

bench: $(LINE48_SOURCE)/applied
	scripts/run_bench.sh

bench-signoff: $(LINE48_SOURCE)/applied
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN).bench

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "ci: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: model-test cases bench bench-signoff ci
