# Readers of values that release 3.0 holds while their valid is low

POWER_DONT_CARE_OUT = $(or $(realpath build),$(CURDIR)/build)/power_dont_care
POWER_DONT_CARE_JOBS ?= 3
POWER_DONT_CARE_BUDGET ?= 600
POWER_DONT_CARE_TRIAL_DEPTH ?= 12
# The formal include is read after this one, so its variables are expanded
# only in the recipes, and the models are found by wildcard here
POWER_DONT_CARE_INPUTS := tests/power_formal/dont_care.py tests/power_formal/miter.py \
  $(wildcard tests/power_formal/*.sv tests/mutants/formal/*.sv tests/power_formal/dont_care/*) \
  mk/power_dont_care.mk $(GATING_SOURCE)/applied

# Proofs: unit, options and depth. Each watched input is free on each copy
# while its valid input is low.
slot_table_DONT_CARE_MODULE := slot_table
slot_table_DONT_CARE := --watch walk_slot=walk_busy --watch look_slot=look_valid
slot_table_DONT_CARE_DEPTH := 4

# The slot tags pass look_slot on to the update lanes in every cycle, so
# upd0_slot and upd1_slot are compared under their own valid outputs
region_lookup_DONT_CARE_MODULE := region_lookup
region_lookup_DONT_CARE := --parameter LINKS=64 --watch look_slot=look_valid \
  --output-when upd0_slot=upd0_valid --output-when upd1_slot=upd1_valid \
  --exclude 'slot_d\d' --exclude slot_loaded --exclude second_slot --exclude 'upd\d_slot' \
  --invariants tests/power_formal/dont_care/region_lookup.svh
region_lookup_DONT_CARE_DEPTH := 4

bitmap_engine.lane0_DONT_CARE_MODULE := bitmap_engine
bitmap_engine.lane0_DONT_CARE := --parameter LINKS=64 --watch upd0_link=upd0_valid --watch upd0_mask=upd0_valid
bitmap_engine.lane0_DONT_CARE_DEPTH := 4

bitmap_engine.slots_DONT_CARE_MODULE := bitmap_engine
bitmap_engine.slots_DONT_CARE := --parameter LINKS=64 --watch upd0_slot=upd0_valid --watch upd1_slot=upd1_valid
bitmap_engine.slots_DONT_CARE_DEPTH := 4

# Each bank's return word is read only with its own valid bit
scoreboard_DONT_CARE_MODULE := scoreboard
scoreboard_DONT_CARE := --parameter LINKS=64 --watch bank_return_data=bank_return_valid \
  --invariants tests/power_formal/dont_care/scoreboard.svh
scoreboard_DONT_CARE_DEPTH := 4

POWER_DONT_CARE_PROOFS := slot_table region_lookup bitmap_engine.lane0 bitmap_engine.slots scoreboard

# Trials, each of which must fail at an output: the slot table with its two
# valids swapped, the region lookup with every output compared in every
# tick, and the bitmap engine with lane 0 routed without upd0_valid
slot_table.swapped_DONT_CARE_MODULE := slot_table
slot_table.swapped_DONT_CARE := --watch walk_slot=look_valid --watch look_slot=walk_busy
slot_table.swapped_DONT_CARE_DEPTH := 4

region_lookup.every_tick_DONT_CARE_MODULE := region_lookup
region_lookup.every_tick_DONT_CARE := --parameter LINKS=64 --watch look_slot=look_valid
region_lookup.every_tick_DONT_CARE_DEPTH := 4

bitmap_engine.lane0_trial_DONT_CARE_MODULE := bitmap_engine
bitmap_engine.lane0_trial_DONT_CARE := $(bitmap_engine.lane0_DONT_CARE)
bitmap_engine.lane0_trial_DONT_CARE_DEPTH := 4
bitmap_engine.lane0_trial_DONT_CARE_PATCH := tests/power_formal/dont_care/lane0_without_valid.patch

# The scoreboard reads the return word also while clear is low, so a free
# word under the clear bits must fail
scoreboard.clear_DONT_CARE_MODULE := scoreboard
scoreboard.clear_DONT_CARE := --parameter LINKS=64 --watch bank_return_data=bank_return_clear \
  --invariants tests/power_formal/dont_care/scoreboard.svh
scoreboard.clear_DONT_CARE_DEPTH := 4

POWER_DONT_CARE_TRIALS := slot_table.swapped region_lookup.every_tick bitmap_engine.lane0_trial scoreboard.clear

# One run: name. Leaves PASS, FAIL, UNKNOWN or ERROR in status and the
# seconds in seconds. A pass also needs the cover task (reach-status), and a
# failed proof gets a bounded run of the outputs alone (outputs-status).
define power_dont_care_run
$(POWER_DONT_CARE_OUT)/$(1)/status: $(POWER_DONT_CARE_INPUTS)
	rm -rf $(POWER_DONT_CARE_OUT)/$(1) && mkdir -p $(POWER_DONT_CARE_OUT)/$(1)
	cp -r $$(POWER_FORMAL_GATED) $(POWER_DONT_CARE_OUT)/$(1)/rtl
	$(if $($(1)_DONT_CARE_PATCH),patch -s -p2 -d $(POWER_DONT_CARE_OUT)/$(1)/rtl < $($(1)_DONT_CARE_PATCH))
	python3 tests/power_formal/dont_care.py --module $($(1)_DONT_CARE_MODULE) --out $(POWER_DONT_CARE_OUT)/$(1)/miter \
	  --rtl $(POWER_DONT_CARE_OUT)/$(1)/rtl --models $$(POWER_FORMAL_MODELS) $($(1)_DONT_CARE) \
	  --depth $($(1)_DONT_CARE_DEPTH) --trial-depth $(POWER_DONT_CARE_TRIAL_DEPTH) --timeout $(POWER_DONT_CARE_BUDGET) \
	  > $(POWER_DONT_CARE_OUT)/$(1)/miter.log 2>&1 \
	  || { cat $(POWER_DONT_CARE_OUT)/$(1)/miter.log; echo ERROR > $$@; exit 0; }
	start=$$$$(date +%s); \
	sby -f -d $(POWER_DONT_CARE_OUT)/$(1)/job $(POWER_DONT_CARE_OUT)/$(1)/miter/power_miter.sby prove \
	  > $(POWER_DONT_CARE_OUT)/$(1)/sby.log 2>&1; \
	echo $$$$(( $$$$(date +%s) - start )) > $(POWER_DONT_CARE_OUT)/$(1)/seconds
	(cut -d' ' -f1 $(POWER_DONT_CARE_OUT)/$(1)/job/status 2>/dev/null || echo ERROR) \
	  | sed 's/^TIMEOUT$$$$/UNKNOWN/' > $$@
	if [ "$$$$(cat $$@)" = PASS ]; then \
	  sby -f -d $(POWER_DONT_CARE_OUT)/$(1)/reach $(POWER_DONT_CARE_OUT)/$(1)/miter/power_miter.sby reach \
	    > $(POWER_DONT_CARE_OUT)/$(1)/reach.log 2>&1; \
	  (cut -d' ' -f1 $(POWER_DONT_CARE_OUT)/$(1)/reach/status 2>/dev/null || echo ERROR) \
	    > $(POWER_DONT_CARE_OUT)/$(1)/reach-status; fi
	if [ "$$$$(cat $$@)" = FAIL ]; then \
	  sby -f -d $(POWER_DONT_CARE_OUT)/$(1)/trial $(POWER_DONT_CARE_OUT)/$(1)/miter/power_miter.sby trial \
	    > $(POWER_DONT_CARE_OUT)/$(1)/trial.log 2>&1; \
	  (cut -d' ' -f1 $(POWER_DONT_CARE_OUT)/$(1)/trial/status 2>/dev/null || echo ERROR) \
	    | sed 's/^TIMEOUT$$$$/UNKNOWN/' > $(POWER_DONT_CARE_OUT)/$(1)/outputs-status; fi
endef

$(foreach run,$(POWER_DONT_CARE_PROOFS) $(POWER_DONT_CARE_TRIALS),$(eval $(call power_dont_care_run,$(run))))

power-dont-care-runs: $(foreach run,$(POWER_DONT_CARE_RUNS),$(POWER_DONT_CARE_OUT)/$(run)/status)

# Table of runs with the first failed assertion of the proof and of the
# bounded run
define power_dont_care_table
	@printf '%-28s %-8s %-6s %8s %-8s %s\n' run status reach seconds outputs 'first failed assertion'; \
	for run in $(1); do \
	  folder=$(POWER_DONT_CARE_OUT)/$$run; \
	  status=$$(cat $$folder/status 2>/dev/null || echo ERROR); \
	  reach=$$(cat $$folder/reach-status 2>/dev/null || echo -); \
	  seconds=$$(cat $$folder/seconds 2>/dev/null || echo -); \
	  outputs=$$(cat $$folder/outputs-status 2>/dev/null || echo -); \
	  assertion=$$(for log in sby trial; do grep -o 'failed assertion .*' $$folder/$$log.log 2>/dev/null | head -1 \
	    | sed -E 's/^failed assertion power_miter\.//; s/^_witness_\.[^ ]* at (next value of [^ ]*)/\1/; s/ at [^ ]*( step [0-9]+)?$$$$/\1/'; \
	    done | paste -sd',' -); \
	  printf '%-28s %-8s %-6s %8s %-8s %s\n' $$run $$status $$reach $$seconds $$outputs "$$assertion"; done
endef

# Every proof must pass with its cover
power-dont-care: $(GATING_SOURCE)/applied
	$(MAKE) --no-print-directory -j $(POWER_DONT_CARE_JOBS) power-dont-care-runs \
	  POWER_DONT_CARE_RUNS='$(POWER_DONT_CARE_PROOFS)' || true
	$(call power_dont_care_table,$(POWER_DONT_CARE_PROOFS))
	@for run in $(POWER_DONT_CARE_PROOFS); do \
	  [ "$$(cat $(POWER_DONT_CARE_OUT)/$$run/status 2>/dev/null)" = PASS ] \
	    && [ "$$(cat $(POWER_DONT_CARE_OUT)/$$run/reach-status 2>/dev/null)" = PASS ] \
	    || { echo "power-dont-care: $$run did not pass"; exit 1; }; done

# Every trial must fail at an output in the bounded run
power-dont-care-trial: $(GATING_SOURCE)/applied
	$(MAKE) --no-print-directory -j $(POWER_DONT_CARE_JOBS) power-dont-care-runs \
	  POWER_DONT_CARE_RUNS='$(POWER_DONT_CARE_TRIALS)' || true
	$(call power_dont_care_table,$(POWER_DONT_CARE_TRIALS))
	@for run in $(POWER_DONT_CARE_TRIALS); do \
	  [ "$$(cat $(POWER_DONT_CARE_OUT)/$$run/outputs-status 2>/dev/null)" = FAIL ] \
	    && grep -q 'failed assertion .*output_' $(POWER_DONT_CARE_OUT)/$$run/trial.log \
	    || { echo "power-dont-care-trial: $$run was not seen to fail at an output"; exit 1; }; done

.PHONY: power-dont-care power-dont-care-runs power-dont-care-trial
