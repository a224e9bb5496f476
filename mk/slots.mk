# Release 2.1: req_throttle is also high while every slot is taken, as a
# metal-only ECO with spare cells on the routed release 2.0 database. The
# patched sources are a copy of release 2.0's, in the ECO's build folder.

SLOTS_DESIGN := $(DESIGN)64_slots
SLOTS_LEVEL := $(DESIGN)64-slots
SLOTS_BUILD := build/$(SLOTS_DESIGN)
SLOTS_STAMPS := $(SLOTS_BUILD)/stamps
SLOTS_SOURCE := $(SLOTS_BUILD)/src
SLOTS_CONFIG := signoff/$(SLOTS_DESIGN).toml
# In order: the RTL change, the model, the bench, then the cases that the
# patched model writes
SLOTS_RTL_PATCH := eco/slots/no_free_slot.patch
SLOTS_MODEL_PATCH := eco/slots/model.patch
SLOTS_BENCH_PATCH := eco/slots/bench.patch
SLOTS_CASES_PATCH := eco/slots/cases.patch
SLOTS_PATCHES := $(SLOTS_RTL_PATCH) $(SLOTS_MODEL_PATCH) $(SLOTS_BENCH_PATCH) $(SLOTS_CASES_PATCH)
SLOTS_RTL_FILES := $(addprefix $(SLOTS_SOURCE)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

slots-source: $(SLOTS_SOURCE)/applied

$(SLOTS_STAMPS)/source.stamp: $(DERIVATIVE_SOURCE)/applied FORCE
	@python3 scripts/stamp.py $@ $(DERIVATIVE_PATCHES) $(SLOTS_PATCHES) \
	  $(shell find $(DERIVATIVE_COPIED) -type f -not -path '*/__pycache__/*' | sort)

# A patch file that holds no hunk yet is passed over
$(SLOTS_SOURCE)/applied: $(SLOTS_STAMPS)/source.stamp
	rm -rf $(SLOTS_SOURCE) && mkdir -p $(SLOTS_SOURCE)
	cp -r $(addprefix $(DERIVATIVE_SOURCE)/,$(DERIVATIVE_COPIED)) $(SLOTS_SOURCE)/
	for patch in $(SLOTS_PATCHES); do \
	  test -f $$patch && grep -q '^--- ' $$patch || continue; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(SLOTS_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(SLOTS_RTL_FILES): $(SLOTS_SOURCE)/applied

.PHONY: slots-source

# Synthesis of the patched RTL with the release's synthesis script: the
# ECO's reference netlist
$(SLOTS_STAMPS)/synth.stamp: $(SLOTS_SOURCE)/applied FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl $(SDC_FILE) $(SLOTS_RTL_FILES)

$(SLOTS_BUILD)/1_synth.v: $(SLOTS_STAMPS)/synth.stamp
	mkdir -p $(SLOTS_BUILD)/logs
	$(call synthesize,$(SLOTS_BUILD),$(SLOTS_RTL_FILES))

slots-synth: $(SLOTS_BUILD)/1_synth.v

.PHONY: slots-synth

# The ECO stage on the routed release 2.0 database, then the GDS with fill
# made again. The check targets below run the release's recipes on the
# ECO's folder, and must not remake its database there.
SLOTS_FLOW := $(DERIVATIVE_FLOW)/eco_slots.tcl
SLOTS_SEARCH := $(DERIVATIVE_FLOW)/free_slot_net.py

ifneq ($(BUILD),$(SLOTS_BUILD))

ifneq ($(BUILD),$(DERIVATIVE_BUILD))
$(DERIVATIVE_BUILD)/6_final.odb $(DERIVATIVE_BUILD)/6_sealring.gds: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) $@
endif

$(SLOTS_STAMPS)/layout.stamp: $(DERIVATIVE_BUILD)/6_final.odb FORCE
	@python3 scripts/stamp.py $@ $< $(FLOW_LIB) $(FLOW_SETUP_FILES) $(DERIVATIVE_FLOW_FILES) $(SLOTS_FLOW) $(SLOTS_SEARCH)

$(SLOTS_BUILD)/6_final.odb: $(SLOTS_STAMPS)/layout.stamp
	mkdir -p $(SLOTS_BUILD)/logs $(SLOTS_BUILD)/reports
	FLOW_DERIVATIVE=$(DERIVATIVE_SETUP) ECO_DIR=$(SLOTS_BUILD) $(PNR) $(SLOTS_FLOW) > $(SLOTS_BUILD)/logs/6_eco.log 2>&1 \
	  || { tail -20 $(SLOTS_BUILD)/logs/6_eco.log; exit 1; }
	cat $(SLOTS_BUILD)/reports/6_eco.changes.rpt

$(SLOTS_BUILD)/6_final.def $(SLOTS_BUILD)/6_final.v $(SLOTS_BUILD)/6_final.spef: $(SLOTS_BUILD)/6_final.odb
	@test -s $@

$(SLOTS_BUILD)/6_merged.gds: $(SLOTS_BUILD)/6_final.def $(FLOW_DIR)/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py \
	  -rd def=$< -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref > $(SLOTS_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(SLOTS_BUILD)/logs/6_gds.log; exit 1)
	tail -3 $(SLOTS_BUILD)/logs/6_gds.log

# Fill as the derivative's: the fine grid on Metal2 and Metal3
$(SLOTS_BUILD)/6_final.gds: $(SLOTS_BUILD)/6_merged.gds $(DERIVATIVE_BUILD)/6_sealring.gds $(FLOW_DIR)/fill.py
	$(FILL_PYTHON) $(FLOW_DIR)/fill.py $< $@ --seal $(DERIVATIVE_BUILD)/6_sealring.gds \
	  --threads $(FILL_THREADS) --report $(SLOTS_BUILD)/reports/6_fill.rpt --fine=Metal2,Metal3 \
	  > $(SLOTS_BUILD)/logs/6_fill.log 2>&1 || (tail -20 $(SLOTS_BUILD)/logs/6_fill.log; exit 1)
	cat $(SLOTS_BUILD)/reports/6_fill.rpt

endif

slots: $(SLOTS_BUILD)/6_final.gds $(SLOTS_BUILD)/1_synth.v
slots-layout: $(SLOTS_BUILD)/6_final.odb

.PHONY: slots slots-layout

# Setup and hold into the throttle register, on release 2.0 and on the ECO,
# at both corners in every mode. Each corner is timed in a session of its own.
slots-paths: $(DERIVATIVE_BUILD)/6_final.odb $(SLOTS_BUILD)/6_final.odb
	rm -f $(SLOTS_BUILD)/reports/6_eco.paths.*.txt
	for level in release eco; do for corner in slow fast; do for mode in $(MODES); do \
	  FLOW_DERIVATIVE=$(DERIVATIVE_SETUP) ECO_DIR=$(SLOTS_BUILD) PATHS_LEVEL=$$level PATHS_CORNER=$$corner \
	    PATHS_MODE=$$mode $(PNR) scripts/slots_paths.tcl > $(SLOTS_BUILD)/logs/paths.$$level.$$corner.$$mode.log 2>&1 \
	    || { tail -20 $(SLOTS_BUILD)/logs/paths.$$level.$$corner.$$mode.log; exit 1; }; \
	done; done; done
	cat $(SLOTS_BUILD)/reports/6_eco.paths.*.txt

.PHONY: slots-paths
