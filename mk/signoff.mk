# Whole sign-off of the three levels, the 48-link chip, the 64-link chip
# and the clock-gated 64-link chip: the layout to GDS, the sign-off command
# on it, and the project's own checks of the targets that the command does
# not measure
SIGNOFF_CHECKS = signoff-run flow-checks clock-report reset-report occ-sim scan-sim reset-x idle-power \
  pad-pairs pad-ring-drc pad-ring-drc-trial \
  extra-bench extra-bench-trial gds-digest-1.4 $(GATING_SIGNOFF_CHECKS) gds-digest-3.2

# Each level's drc with the kit's extra rules takes most of an hour on one
# core, so the 64-link chip's checks run in a lane beside the others once
# every GDS is built. Three sign-off runs at once ran out of the machine's
# 48 GB (run 032). Recording runs write one table, so they run one lane
# after the other.
SIGNOFF_SIDE_LANES := links64
SIGNOFF_LANE_CHECKS_links64 = $(DERIVATIVE_SIGNOFF_CHECKS) gds-digest-2.4
SIGNOFF_INPUTS = $(BUILD)/6_final.gds derivative-gds gating-gds

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff-run: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(SIGNOFF_LEVEL) $(SIGNOFF_ARGS)

# Runs the checks in $(1) one after another and writes the numbers passed
# and failed to $(2)
run_checks = passed=0; failed=0; \
	for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "signoff: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed $$failed" > $(2)

SIGNOFF_LANES := build/signoff/lanes
side_lane = ( $(call run_checks,$(SIGNOFF_LANE_CHECKS_$(1)),$(SIGNOFF_LANES)/$(1).counts) ) > $(SIGNOFF_LANES)/$(1).log 2>&1
side_lanes_beside = $(foreach lane,$(SIGNOFF_SIDE_LANES),$(call side_lane,$(lane)) &)
side_lanes_after = $(foreach lane,$(SIGNOFF_SIDE_LANES),$(call side_lane,$(lane));)

signoff-inputs: $(SIGNOFF_INPUTS)

signoff: signoff-inputs
	@rm -rf $(SIGNOFF_LANES) && mkdir -p $(SIGNOFF_LANES)
	@$(if $(findstring --record,$(SIGNOFF_ARGS)),,$(side_lanes_beside)) \
	$(call run_checks,$(SIGNOFF_CHECKS),$(SIGNOFF_LANES)/main.counts); \
	$(if $(findstring --record,$(SIGNOFF_ARGS)),$(side_lanes_after),wait); \
	for lane in $(SIGNOFF_SIDE_LANES); do \
	  echo "signoff: checks run beside the others ($(SIGNOFF_LANES)/$$lane.log):"; \
	  cat $(SIGNOFF_LANES)/$$lane.log; \
	done; \
	passed=0; failed=0; \
	for lane in main $(SIGNOFF_SIDE_LANES); do \
	  if [ -s $(SIGNOFF_LANES)/$$lane.counts ]; then \
	    read lane_passed lane_failed < $(SIGNOFF_LANES)/$$lane.counts; \
	    passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	  else \
	    echo "signoff: the $$lane lane wrote no counts"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff signoff-run signoff-inputs
