# Landing checks: the reference model, the bench under sign-off (release 1.0,
# the CRC ECO's patched copy, the 64-link derivative's, the slot throttle
# ECO's and release 3.0's clock-gated RTL), the flow through placement with
# its checks, equivalence and the project's own simulations, for release 1.0
# and the derivative, and release 3.0's bench entry and side-by-side run
# against release 2.1. Every check runs, and the summary line counts them.

CI_CHECKS := model-test bench-signoff eco-model-test eco-bench-signoff ci-flow check-floorplan early equivalence \
  occ-sim reset-x scan-sim derivative-model-test derivative-bench-signoff derivative-ci-flow \
  derivative-check-floorplan derivative-early derivative-equivalence slots-model-test slots-bench-signoff digest-test \
  gating-bench-signoff gating-bench-entry power-side-by-side

model-test:
	python3 -m pytest -q tests/test_model.py

digest-test:
	python3 -m pytest -q tests/test_gds_digest.py

cases:
	python3 tests/gen_cases.py

bench:
	scripts/run_bench.sh

bench-signoff:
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
