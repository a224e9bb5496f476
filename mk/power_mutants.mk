# Surviving sign-off mutants of padma_rrc64-power: the extra bench that shows
# the visible ones, and k-induction proofs of the hidden ones on their module

POWER_MUTANT_OUT = $(or $(realpath build),$(CURDIR)/build)/power_mutants
POWER_MUTANT_DIR := tests/power/mutants
POWER_EXTRA_BENCH := tests/power/extra_bench/framing_latency_tb.sv
POWER_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("power/design.json"))["files"]))')
SBY ?= sby

# A patched copy of release 3.0's RTL: mutant name
define power_mutant_copy
	rm -rf $(POWER_MUTANT_OUT)/$(1) && mkdir -p $(POWER_MUTANT_OUT)/$(1)/copy
	cp -r $(GATING_SOURCE)/rtl $(POWER_MUTANT_OUT)/$(1)/copy/
	patch -s -p1 -d $(POWER_MUTANT_OUT)/$(1)/copy < $(POWER_MUTANT_DIR)/$(1).patch
endef

# Extra bench
# It must pass on release 3.0 and on release 2.1, and fail on mutant 98.
power-extra-bench: gating-source
	$(call run_test,power_extra_bench,$(KIT_MODELS) $(POWER_RTL_FILES) $(POWER_EXTRA_BENCH),framing_latency_tb,BENCH)
	$(call run_test,power_extra_bench_2_1,$(KIT_MODELS) $(SIDE_OLD_RTL) $(POWER_EXTRA_BENCH),framing_latency_tb,BENCH)
	$(call power_mutant_copy,m98_event_gray)
	printf '%s\n' $(KIT_MODELS) $(POWER_EXTRA_BENCH) \
	  $(patsubst $(GATING_SOURCE)/rtl/%,$(POWER_MUTANT_OUT)/m98_event_gray/copy/rtl/%,$(POWER_RTL_FILES)) \
	  > $(TESTS_OUT)/power_extra_bench_m98.f
	$(call sim_run,$(TESTS_OUT)/power_extra_bench_m98.f,framing_latency_tb) > $(TESTS_OUT)/power_extra_bench_m98.log 2>&1 || true
	grep -q '^BENCH FAIL' $(TESTS_OUT)/power_extra_bench_m98.log \
	  || { echo "power-extra-bench: mutant 98 was not caught"; exit 1; }
	@echo "power-extra-bench: mutant 98 fails the extra bench, as it must"

# Proofs: sby file and modules renamed in the mutant copy
m27_hold_left_SBY := $(POWER_MUTANT_DIR)/formal/slot_table.sby
m27_hold_left_MODULES := slot_table clock_gate
m27_hold_left_TASK := induction
m27_hold_left_TIMEOUT := 1500

POWER_MUTANT_FORMAL_PROOFS := m27_hold_left

power_formal_space := $(subst ,, )

# One run: mutant name. The job's status word is left in the file status,
# and a run that ends by its timeout counts as undecided. The RTL's
# concurrent assertions are dropped from both sides, because the formal
# front end does not read implications, and the miter states its own.
define power_mutant_formal
$(POWER_MUTANT_OUT)/$(1)/status: $(POWER_MUTANT_DIR)/$(1).patch $($(1)_SBY) \
  $(wildcard $(POWER_MUTANT_DIR)/formal/*.sv) FORCE
	$(call power_mutant_copy,$(1))
	mkdir -p $(POWER_MUTANT_OUT)/$(1)/mutant $(POWER_MUTANT_OUT)/$(1)/reference
	for file in $(GATING_SOURCE)/rtl/*.sv; do \
	  sed '/assert property/d' $$$$file > $(POWER_MUTANT_OUT)/$(1)/reference/$$$$(basename $$$$file); done
	for file in $(POWER_MUTANT_OUT)/$(1)/copy/rtl/*.sv; do \
	  sed -E '/assert property/d; s/\b($(subst $(power_formal_space),|,$($(1)_MODULES)))\b/\1_mutant/g' $$$$file \
	    > $(POWER_MUTANT_OUT)/$(1)/mutant/$$$$(basename $$$$file); done
	REFERENCE_RTL=$(POWER_MUTANT_OUT)/$(1)/reference MUTANT_COPY=$(POWER_MUTANT_OUT)/$(1)/mutant \
	  timeout $($(1)_TIMEOUT) $(SBY) -f -d $(POWER_MUTANT_OUT)/$(1)/job $($(1)_SBY) $($(1)_TASK) \
	  > $(POWER_MUTANT_OUT)/$(1)/sby.log 2>&1 || true
	grep -h 'summary\|DONE' $(POWER_MUTANT_OUT)/$(1)/sby.log | sed 's/^.*\] //'
	(cut -d' ' -f1 $(POWER_MUTANT_OUT)/$(1)/job/status 2>/dev/null || echo UNDECIDED) > $$@
endef

$(foreach mutant,$(POWER_MUTANT_FORMAL_PROOFS),$(eval $(call power_mutant_formal,$(mutant))))

# Each proof has to pass
power-mutant-proofs: gating-source $(foreach mutant,$(POWER_MUTANT_FORMAL_PROOFS),$(POWER_MUTANT_OUT)/$(mutant)/status)
	@failed=0; for mutant in $(POWER_MUTANT_FORMAL_PROOFS); do \
	  status=$$(cat $(POWER_MUTANT_OUT)/$$mutant/status); echo "$$mutant: $$status"; \
	  [ "$$status" = PASS ] || failed=1; done; exit $$failed

.PHONY: power-extra-bench power-mutant-proofs
