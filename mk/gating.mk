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
# The 64-link sources (mk/derivative.mk)
GATING_FROM := $(DERIVATIVE_SOURCE)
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
GATING_ENTRY_ARGS := --release derivative/design.json --release-folder $(DERIVATIVE_SOURCE) \
  --level-folder $(GATING_SOURCE)

gating-bench-entry:
	python3 scripts/bench_entry.py $(GATING_ENTRY_ARGS) --level power/design.json

gating-bench-entry-trial:
	mkdir -p $(GATING_BUILD)/trials
	sed 's/+seed=2/+seed=3/' power/design.json > $(GATING_BUILD)/trials/design.json
	! python3 scripts/bench_entry.py $(GATING_ENTRY_ARGS) --level $(GATING_BUILD)/trials/design.json

.PHONY: gating-bench-entry gating-bench-entry-trial

# The release's stages in the level's folder, from its sources and with its
# settings over the derivative's: release 2.0's floorplan, pads, macros and
# spare groups, clock gates placed by their registers with a tree behind
# each, and the crossing GatPoly fill of release 2.2. The gated trees add
# clock wiring on Metal4 over the scoreboard and configuration registers,
# where the coarse fill left one 800 um window at 24.5% of Metal4, so Metal4
# gets the fine fill too.
GATING_FLOW := flow/$(GATING_DESIGN)
GATING_SETUP := $(GATING_FLOW)/setup.tcl
GATING_FLOW_FILES := $(DERIVATIVE_FLOW_FILES) $(GATING_SETUP)
GATING_CTS_FILES := $(GATING_FLOW)/gated_clocks.tcl tools/tree_untimed.tcl

GATING_ON_FOLDER = $(MAKE) --no-print-directory BUILD=$(GATING_BUILD) \
  RTL_FILES="$(GATING_RTL_FILES)" FLOW_DERIVATIVE=$(GATING_SETUP) \
  FLOW_DERIVATIVE_FILES="$(GATING_FLOW_FILES)" FLOW_CTS_FILES="$(GATING_CTS_FILES)" \
  SIGNOFF_LEVEL=$(GATING_DESIGN) SIGNOFF_CONFIG=$(GATING_CONFIG) \
  FILL_ARGS="--fine=Metal2,Metal3,Metal4 --gatpoly crossing"

GATING_STAGES := synth floorplan place cts route gds check-floorplan early equivalence ci-flow \
  flow-checks reset-report picture pad-ring-drc pad-ring-drc-trial

$(addprefix gating-,$(GATING_STAGES)): gating-%: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) $*

# Picture of the routed level for the README
gating-doc-picture: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) doc-picture PICTURE_FILE=doc/layout-3.2.png

.PHONY: $(addprefix gating-,$(GATING_STAGES)) gating-doc-picture

# Gated clocks, judged on the routed database unless GATING_STAGE names an
# earlier one (4_cts)
GATING_STAGE ?= 6_final
GATING_REPORTS := $(GATING_BUILD)/reports
GATE_CELL := $(shell sed -n 's/^set gate_cell //p' $(GATING_SETUP))
GATE_PATTERN := $(shell sed -n 's/^set gate_pattern {\(.*\)}$$/\1/p' $(GATING_SETUP))
GATED_LEAF_SIZE := $(shell sed -n 's/^set gated_leaf_size //p' $(GATING_SETUP))
gated_trees = python3 scripts/gated_trees.py $(1) --cell $(GATE_CELL) --pattern '$(GATE_PATTERN)' \
  --leaf-size $(GATED_LEAF_SIZE)

# A buffer tree behind every gate, with at most the leaf size of pins on
# each of its nets
gating-gated-trees: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) $(GATING_BUILD)/$(GATING_STAGE).def
	$(call gated_trees,$(GATING_BUILD)/$(GATING_STAGE).def) --report $(GATING_REPORTS)/$(GATING_STAGE).gated_trees.rpt \
	  --sinks $(GATING_REPORTS)/$(GATING_STAGE).gated_sinks.txt

# The check must fail on the placement, where each gate still drives its
# registers, and on a copy of the clock stage's DEF with one buffer taken
# out of a gated tree
GATED_TRIAL := $(GATING_BUILD)/gated_trees_trial

gating-gated-trees-trial: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) $(GATING_BUILD)/3_place.def $(GATING_BUILD)/4_cts.def
	mkdir -p $(GATED_TRIAL)
	python3 scripts/drop_tree_buffer.py $(GATING_BUILD)/4_cts.def $(GATED_TRIAL)/4_cts.dropped.def \
	  --cell $(GATE_CELL) --pattern '$(GATE_PATTERN)' --leaf-size $(GATED_LEAF_SIZE)
	@for case in 3_place:$(GATING_BUILD)/3_place.def:'no buffer tree' \
	    4_cts.dropped:$(GATED_TRIAL)/4_cts.dropped.def:'sinks straight on|over [0-9]'; do \
	  name=$${case%%:*}; rest=$${case#*:}; def=$${rest%%:*}; fault=$${rest#*:}; \
	  if $(call gated_trees,$$def) > $(GATED_TRIAL)/$$name.txt; then \
	    echo "trial: the check passed $$def"; exit 1; \
	  fi; \
	  grep -Eq "$$fault" $(GATED_TRIAL)/$$name.txt || { echo "trial: $$def failed, but not with '$$fault'"; exit 1; }; \
	  grep -m 3 FAIL $(GATED_TRIAL)/$$name.txt; \
	done
	@echo "trial: the gated-tree check failed on the placement and on the copy without one buffer, as it must"

# Insertion delay and skew of each domain with the gated sinks counted in
# it and shown apart, then setup and hold slack at the gates' enable pins
GATE_CHECK_MODES := func capture

gating-clock-report: gating-gated-trees
	$(GATING_ON_FOLDER) clock-report CLOCK_STAGE=$(GATING_STAGE) \
	  CLOCK_REPORT_ARGS="--gated $(GATING_REPORTS)/$(GATING_STAGE).gated_sinks.txt"
	$(MAKE) --no-print-directory gating-gate-checks

gating-gate-checks: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) $(GATING_BUILD)/$(GATING_STAGE).odb
	@for mode in $(GATE_CHECK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  FLOW_DERIVATIVE=$(GATING_SETUP) GATE_STAGE=$(GATING_STAGE) GATE_MODE=$$mode GATE_CORNER=$$corner \
	    $(PNR) scripts/gate_checks.tcl > $(GATING_BUILD)/logs/$(GATING_STAGE).gate_checks.$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(GATING_BUILD)/logs/$(GATING_STAGE).gate_checks.$$mode.$$corner.log; exit 1; }; \
	done; done
	@cd $(GATING_REPORTS) && awk ' \
	  FNR == 1 { split(FILENAME, part, "."); mode = part[3] } \
	  /^gates / { gates = $$2; if ($$2 == 0) { print "FAIL: no clock gates in " FILENAME; failed = 1 }; next } \
	  { printf "%-8s %-6s %-6s %8s  %s\n", mode, $$1, $$2, $$3, $$4; \
	    if ($$3 == "none" || $$3 < 0) failed = 1 } \
	  END { if (failed) { print "FAIL: a gating check misses or was not timed"; exit 1 } \
	        print "PASS: setup and hold met at the enable pins of all " gates " gates" }' \
	  $(foreach mode,$(GATE_CHECK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(GATING_STAGE).gate_checks.$(mode).$(corner).txt))

# Picture of the gates and their trees
gating-clock-picture: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) $(GATING_BUILD)/$(GATING_STAGE).def
	QT_QPA_PLATFORM=offscreen FLOW_DERIVATIVE=$(GATING_SETUP) PICTURE_STAGE=$(GATING_STAGE) \
	  PICTURE_FILE=doc/clock-gates-3.2.png $(OPENROAD) -gui -exit $(GATING_FLOW)/picture_gates.tcl \
	  > $(GATING_BUILD)/logs/clock_gates_picture.log 2>&1 || (tail -20 $(GATING_BUILD)/logs/clock_gates_picture.log; exit 1)
	grep 'clock gate picture' $(GATING_BUILD)/logs/clock_gates_picture.log

.PHONY: gating-gated-trees gating-gated-trees-trial gating-clock-report gating-gate-checks gating-clock-picture

# Sign-off of the level and the project's own checks on its build
GATING_TESTS_OUT := build/tests64_power
GATING_SIGNOFF_CHECKS := gating-signoff-run gating-flow-checks gating-clock-report gating-gated-trees-trial \
  gating-reset-report gating-occ-sim gating-scan-sim gating-reset-x gating-idle-power gating-bench-entry \
  gating-bench-entry-trial power-side-by-side power-side-by-side-netlist power-side-by-side-trial \
  gating-pad-ring-drc gating-pad-ring-drc-trial

gating-signoff-run: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) signoff-run

gating-occ-sim: $(GATING_SOURCE)/applied
	$(MAKE) --no-print-directory occ-sim TESTS_RTL="$(GATING_RTL_FILES)" TESTS_OUT=$(GATING_TESTS_OUT)

gating-reset-x: $(GATING_SOURCE)/applied
	$(MAKE) --no-print-directory reset-x TESTS_RTL="$(GATING_RTL_FILES)" TESTS_OUT=$(GATING_TESTS_OUT)

gating-scan-sim: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) scan-sim SCAN_NETLIST=$(GATING_BUILD)/6_final.v TESTS_OUT=$(GATING_TESTS_OUT)

gating-idle-power: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) idle-power POWER_FINAL=$(GATING_BUILD) POWER_OUT=build/power64_power \
	  POWER_BENCH=$(GATING_SOURCE)/tb/padma_rrc_tb.sv

gating-signoff: $(GATING_SOURCE)/applied
	@$(call run_checks,$(GATING_SIGNOFF_CHECKS),$(GATING_BUILD)/signoff.counts); \
	read passed failed < $(GATING_BUILD)/signoff.counts; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: $(GATING_SIGNOFF_CHECKS) gating-signoff
