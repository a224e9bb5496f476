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

# The release's stages in the level's folder, from its sources and with its
# settings over the derivative's: release 2.0's floorplan, pads, macros and
# spare groups, clock gates placed by their registers with a tree behind
# each, and the crossing GatPoly fill of release 2.2
GATING_FLOW := flow/$(GATING_DESIGN)
GATING_SETUP := $(GATING_FLOW)/setup.tcl
GATING_FLOW_FILES := $(DERIVATIVE_FLOW_FILES) $(sort $(wildcard $(GATING_FLOW)/*.tcl))

GATING_ON_FOLDER = $(MAKE) --no-print-directory BUILD=$(GATING_BUILD) \
  RTL_FILES="$(GATING_RTL_FILES)" FLOW_DERIVATIVE=$(GATING_SETUP) \
  FLOW_DERIVATIVE_FILES="$(GATING_FLOW_FILES)" SIGNOFF_LEVEL=$(GATING_DESIGN) \
  SIGNOFF_CONFIG=$(GATING_CONFIG) FILL_ARGS="--fine=Metal2,Metal3 --gatpoly crossing"

GATING_STAGES := synth floorplan place cts route gds check-floorplan early equivalence ci-flow \
  flow-checks clock-report reset-report picture

$(addprefix gating-,$(GATING_STAGES)): gating-%: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) $*

# Picture of the routed level for the README
gating-doc-picture: $(GATING_SOURCE)/applied
	$(GATING_ON_FOLDER) doc-picture PICTURE_FILE=doc/layout-3.0.png

.PHONY: $(addprefix gating-,$(GATING_STAGES)) gating-doc-picture
