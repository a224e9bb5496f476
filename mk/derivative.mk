# The 64-link chip on the 48-link chip's die and pad ring, a base-layer
# design of its own with spare cells. Its sources are a copy of rtl/,
# model/, tb/ and tests/ with the patches below over it, in its build
# folder. The layout runs the 48-link chip's stages with its settings over
# them.

DERIVATIVE_DESIGN := $(DESIGN)64
DERIVATIVE_BUILD := build/$(DERIVATIVE_DESIGN)
DERIVATIVE_STAMPS := $(DERIVATIVE_BUILD)/stamps
DERIVATIVE_SOURCE := $(DERIVATIVE_BUILD)/src
DERIVATIVE_FLOW := flow/$(DERIVATIVE_DESIGN)
DERIVATIVE_SETUP := $(DERIVATIVE_FLOW)/setup.tcl
# Release 2.1's ECO stage lives beside them and is not one of its stages
DERIVATIVE_FLOW_FILES := $(sort $(filter-out $(DERIVATIVE_FLOW)/eco_%.tcl,$(wildcard $(DERIVATIVE_FLOW)/*.tcl)))
# In order: the CRC start value's RTL and case patches, the derivative's
# RTL, bench and case patches, the slot throttle's RTL, model, bench and
# case patches, then the fixes
DERIVATIVE_PATCHES := eco/crc/crc_start.patch eco/crc/cases.patch \
  derivative/links64.patch derivative/bench.patch derivative/cases.patch \
  eco/slots/no_free_slot.patch eco/slots/model.patch eco/slots/bench.patch eco/slots/cases.patch \
  fixes/bench64.patch $(FIX_PATCHES)
DERIVATIVE_COPIED := rtl model tb tests
DERIVATIVE_RTL_FILES := $(addprefix $(DERIVATIVE_SOURCE)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
DERIVATIVE_CONFIG := signoff/$(DERIVATIVE_DESIGN).toml

derivative-source: $(DERIVATIVE_SOURCE)/applied

$(DERIVATIVE_STAMPS)/source.stamp: FORCE
	@python3 scripts/stamp.py $@ $(DERIVATIVE_PATCHES) \
	  $(shell find $(DERIVATIVE_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(DERIVATIVE_SOURCE)/applied: $(DERIVATIVE_STAMPS)/source.stamp
	rm -rf $(DERIVATIVE_SOURCE) && mkdir -p $(DERIVATIVE_SOURCE)
	cp -r $(DERIVATIVE_COPIED) $(DERIVATIVE_SOURCE)/
	find $(DERIVATIVE_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(DERIVATIVE_PATCHES); do \
	  grep -q '^--- ' $$patch || continue; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(DERIVATIVE_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# The release's stages in the derivative's folder, from its sources and with
# its settings. Its logic spreads over more of the core than release 1.x's,
# and the 800 um windows of the north-east hold logic and little else, so
# Metal2 and Metal3 get the fine fill to stay above the 25% density rule.
DERIVATIVE_ON_FOLDER = $(MAKE) --no-print-directory BUILD=$(DERIVATIVE_BUILD) \
  RTL_FILES="$(DERIVATIVE_RTL_FILES)" FLOW_DERIVATIVE=$(DERIVATIVE_SETUP) \
  FLOW_DERIVATIVE_FILES="$(DERIVATIVE_FLOW_FILES)" SIGNOFF_LEVEL=$(DERIVATIVE_DESIGN) \
  SIGNOFF_CONFIG=$(DERIVATIVE_CONFIG) FILL_ARGS="--fine=Metal2,Metal3 --gatpoly crossing"

DERIVATIVE_STAGES := synth floorplan place cts route gds check-floorplan early equivalence ci-flow \
  flow-checks clock-report reset-report request-window picture wide-paths pad-ring-drc pad-ring-drc-trial

$(addprefix derivative-,$(DERIVATIVE_STAGES)): derivative-%: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) $*

.PHONY: derivative-source $(addprefix derivative-,$(DERIVATIVE_STAGES))

derivative: derivative-gds

# Sign-off of the derivative and the project's own checks on its database
DERIVATIVE_TESTS_OUT := build/tests64
DERIVATIVE_SIGNOFF_CHECKS := derivative-signoff-run derivative-flow-checks derivative-clock-report \
  derivative-reset-report derivative-occ-sim derivative-scan-sim derivative-reset-x derivative-idle-power \
  derivative-pad-ring-drc derivative-pad-ring-drc-trial

derivative-signoff-run: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) signoff-run

derivative-occ-sim: $(DERIVATIVE_SOURCE)/applied
	$(MAKE) --no-print-directory occ-sim TESTS_RTL="$(DERIVATIVE_RTL_FILES)" TESTS_OUT=$(DERIVATIVE_TESTS_OUT)

derivative-reset-x: $(DERIVATIVE_SOURCE)/applied
	$(MAKE) --no-print-directory reset-x TESTS_RTL="$(DERIVATIVE_RTL_FILES)" TESTS_OUT=$(DERIVATIVE_TESTS_OUT)

derivative-scan-sim: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) scan-sim SCAN_NETLIST=$(DERIVATIVE_BUILD)/6_final.v TESTS_OUT=$(DERIVATIVE_TESTS_OUT)

derivative-idle-power: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) idle-power POWER_OUT=build/power64 POWER_BENCH=$(DERIVATIVE_SOURCE)/tb/padma_rrc_tb.sv

derivative-signoff: $(DERIVATIVE_SOURCE)/applied
	@passed=0; failed=0; \
	for check in $(DERIVATIVE_SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "signoff: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Free standard-cell area by region
derivative-free-area: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) build/padma_rrc64/6_final.def
	python3 scripts/free_area.py $(DERIVATIVE_BUILD)/6_final.def --label "release 2.4"

# Picture of the routed derivative for the README
derivative-doc-picture: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) doc-picture PICTURE_FILE=doc/layout-2.4.png

.PHONY: derivative derivative-signoff derivative-free-area derivative-doc-picture $(DERIVATIVE_SIGNOFF_CHECKS)
