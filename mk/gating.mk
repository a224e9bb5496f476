# Release 3.0: release 2.1's function with fine-grained clock gating, laid
# out again on release 2.0's floorplan. Its sources are a copy of release
# 2.1's, in its build folder, with the patch series of power/ over them.

GATING_DESIGN := $(DESIGN)64_power
GATING_LEVEL := $(DESIGN)64-power
GATING_BUILD := build/$(GATING_DESIGN)
GATING_STAMPS := $(GATING_BUILD)/stamps
GATING_SOURCE := $(GATING_BUILD)/src
GATING_CONFIG := signoff/$(GATING_DESIGN).toml
GATING_PATCHES := $(sort $(wildcard power/*.patch))
# Release 2.1's patched sources (mk/slots.mk), which this file is read ahead of
GATING_FROM := build/$(DESIGN)64_slots/src
GATING_COPIED := rtl model tb tests
GATING_RTL_FILES := $(addprefix $(GATING_SOURCE)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

gating-source: $(GATING_SOURCE)/applied

$(GATING_STAMPS)/source.stamp: $(GATING_FROM)/applied FORCE
	@python3 scripts/stamp.py $@ $(GATING_PATCHES) \
	  $(shell find $(GATING_FROM) -type f -not -path '*/__pycache__/*' -not -name applied | sort)

$(GATING_SOURCE)/applied: $(GATING_STAMPS)/source.stamp
	rm -rf $(GATING_SOURCE) && mkdir -p $(GATING_SOURCE)
	cp -r $(addprefix $(GATING_FROM)/,$(GATING_COPIED)) $(GATING_SOURCE)/
	find $(GATING_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(GATING_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(GATING_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(GATING_RTL_FILES): $(GATING_SOURCE)/applied

.PHONY: gating-source

# The locked bench on the level's RTL, as CI runs it. Mutants and coverage
# are added with GATING_BENCH_CHECKS=lock,design,bench,mutants,coverage.
GATING_BENCH_CHECKS ?= lock,design,bench
GATING_BENCH_OUT ?= build/signoff/$(GATING_DESIGN).bench

gating-bench-signoff: $(GATING_SOURCE)/applied
	signoff run $(GATING_CONFIG) --only $(GATING_BENCH_CHECKS) --out $(GATING_BENCH_OUT) $(SIGNOFF_ARGS)

.PHONY: gating-bench-signoff

# The level runs release 2.1's bench unchanged: the same files, cases,
# model, runs and time, each from the level's own folder. The trial passes
# only if the comparison fails on a copy with one run's seed changed.
GATING_ENTRY_ARGS := --release eco/slots/design.json --release-folder build/$(DESIGN)64_slots/src \
  --level-folder $(GATING_SOURCE)

gating-bench-entry:
	python3 scripts/bench_entry.py $(GATING_ENTRY_ARGS) --level power/design.json

gating-bench-entry-trial:
	mkdir -p $(GATING_BUILD)/trials
	sed 's/+seed=2/+seed=3/' power/design.json > $(GATING_BUILD)/trials/design.json
	! python3 scripts/bench_entry.py $(GATING_ENTRY_ARGS) --level $(GATING_BUILD)/trials/design.json

.PHONY: gating-bench-entry gating-bench-entry-trial
