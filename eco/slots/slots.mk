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
SLOTS_SCRIPTS := $(DERIVATIVE_FLOW)/free_slot_net.py $(DERIVATIVE_FLOW)/keep_wires.py scripts/slots_paths.tcl

ifneq ($(BUILD),$(SLOTS_BUILD))

ifneq ($(BUILD),$(DERIVATIVE_BUILD))
$(DERIVATIVE_BUILD)/6_final.odb $(DERIVATIVE_BUILD)/6_sealring.gds: $(DERIVATIVE_SOURCE)/applied
	$(DERIVATIVE_ON_FOLDER) $@
endif

$(SLOTS_STAMPS)/layout.stamp: $(DERIVATIVE_BUILD)/6_final.odb FORCE
	@python3 scripts/stamp.py $@ $< $(FLOW_LIB) $(FLOW_SETUP_FILES) $(DERIVATIVE_FLOW_FILES) $(SLOTS_FLOW) $(SLOTS_SCRIPTS)

$(SLOTS_BUILD)/6_final.odb: $(SLOTS_STAMPS)/layout.stamp
	mkdir -p $(SLOTS_BUILD)/logs $(SLOTS_BUILD)/reports
	FLOW_DERIVATIVE=$(DERIVATIVE_SETUP) ECO_DIR=$(SLOTS_BUILD) $(PNR) $(SLOTS_FLOW) > $(SLOTS_BUILD)/logs/6_eco.log 2>&1 \
	  || { tail -20 $(SLOTS_BUILD)/logs/6_eco.log; exit 1; }
	cat $(SLOTS_BUILD)/reports/6_eco.changes.rpt
	$(slots_paths)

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
# at both corners in every mode. Each corner is timed in a session of its
# own. The ECO stage's recipe runs it too, so that its report has them.
slots_paths = rm -f $(SLOTS_BUILD)/reports/6_eco.paths.*.txt; \
	for level in release eco; do for corner in slow fast; do for mode in $(MODES); do \
	  FLOW_DERIVATIVE=$(DERIVATIVE_SETUP) ECO_DIR=$(SLOTS_BUILD) PATHS_LEVEL=$$level PATHS_CORNER=$$corner \
	    PATHS_MODE=$$mode $(PNR) scripts/slots_paths.tcl > $(SLOTS_BUILD)/logs/paths.$$level.$$corner.$$mode.log 2>&1 \
	    || { tail -20 $(SLOTS_BUILD)/logs/paths.$$level.$$corner.$$mode.log; exit 1; }; \
	done; done; done; \
	cat $(SLOTS_BUILD)/reports/6_eco.paths.*.txt

slots-paths: $(DERIVATIVE_BUILD)/6_final.odb $(SLOTS_BUILD)/6_final.odb
	$(slots_paths)

.PHONY: slots-paths

# The release's check recipes on the ECO's folder, with the derivative's
# settings, and never remaking its database there
SLOTS_ON_FOLDER = $(MAKE) --no-print-directory BUILD=$(SLOTS_BUILD) RTL_FILES="$(SLOTS_RTL_FILES)" \
  FLOW_DERIVATIVE=$(DERIVATIVE_SETUP) FLOW_DERIVATIVE_FILES="$(DERIVATIVE_FLOW_FILES)" \
  SIGNOFF_LEVEL=$(SLOTS_LEVEL) SIGNOFF_CONFIG=$(SLOTS_CONFIG) -o $(SLOTS_BUILD)/6_final.odb \
  -o $(SLOTS_BUILD)/6_final.v -o $(SLOTS_BUILD)/6_final.def -o $(SLOTS_BUILD)/6_final.spef -o $(SLOTS_BUILD)/6_final.gds

# The patched testbench on netlists: its slot case must fail with release
# 2.0's routed netlist and pass with the ECO's
SLOTS_BENCH_TEST ?= slots_full
SLOTS_TESTS_OUT := build/tests64_slots

slots-bench-netlists: $(DERIVATIVE_BUILD)/6_final.v $(SLOTS_BUILD)/6_final.v $(SLOTS_SOURCE)/applied
	$(if $(value sim_run),,$(error slots-bench-netlists: no simulator command, tools/tools.mk must define sim_run))
	mkdir -p $(SLOTS_TESTS_OUT)
	for level in release eco; do \
	  netlist=$$( [ $$level = release ] && echo $(DERIVATIVE_BUILD)/6_final.v || echo $(SLOTS_BUILD)/6_final.v ); \
	  printf '%s\n' $(KIT_MODELS) $$netlist $(SLOTS_SOURCE)/tb/padma_rrc_tb.sv > $(SLOTS_TESTS_OUT)/bench_$$level.f; \
	  $(call sim_run,$(SLOTS_TESTS_OUT)/bench_$$level.f,padma_rrc_tb) +test=$(SLOTS_BENCH_TEST) \
	    > $(SLOTS_TESTS_OUT)/bench_$$level.log 2>&1; echo $$? > $(SLOTS_TESTS_OUT)/bench_$$level.status; \
	done
	python3 scripts/slots_bench.py $(SLOTS_TESTS_OUT)

# Sign-off of the ECO level and the project's own checks on its database
SLOTS_SIGNOFF_CHECKS := slots-signoff-run slots-flow-checks slots-clock-report slots-reset-report \
  slots-occ-sim slots-scan-sim slots-reset-x slots-idle-power slots-bench-netlists

slots-signoff-run: $(SLOTS_BUILD)/6_final.gds $(SLOTS_BUILD)/1_synth.v
	signoff run $(SLOTS_CONFIG) --out build/signoff/$(SLOTS_LEVEL) $(SIGNOFF_ARGS)

slots-flow-checks: $(SLOTS_BUILD)/6_final.odb
	$(SLOTS_ON_FOLDER) flow-checks

slots-clock-report: $(SLOTS_BUILD)/6_final.odb
	$(SLOTS_ON_FOLDER) clock-report

slots-reset-report: $(SLOTS_BUILD)/6_final.odb
	$(SLOTS_ON_FOLDER) reset-report

slots-occ-sim: $(SLOTS_SOURCE)/applied
	$(MAKE) --no-print-directory occ-sim TESTS_RTL="$(SLOTS_RTL_FILES)" TESTS_OUT=$(SLOTS_TESTS_OUT)

slots-reset-x: $(SLOTS_SOURCE)/applied
	$(MAKE) --no-print-directory reset-x TESTS_RTL="$(SLOTS_RTL_FILES)" TESTS_OUT=$(SLOTS_TESTS_OUT)

slots-scan-sim: $(SLOTS_BUILD)/6_final.v
	$(SLOTS_ON_FOLDER) scan-sim SCAN_NETLIST=$(SLOTS_BUILD)/6_final.v TESTS_OUT=$(SLOTS_TESTS_OUT)

slots-idle-power: $(SLOTS_BUILD)/6_final.v $(SLOTS_BUILD)/6_final.spef $(SLOTS_SOURCE)/applied
	$(SLOTS_ON_FOLDER) idle-power POWER_FINAL=$(SLOTS_BUILD) POWER_OUT=build/power64_slots \
	  POWER_BENCH=$(SLOTS_SOURCE)/tb/padma_rrc_tb.sv

slots-signoff: $(SLOTS_BUILD)/6_final.gds
	@passed=0; failed=0; \
	for check in $(SLOTS_SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "signoff: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's drc check with the kit's extra rules, which the level leaves
# out, on the release 2.1 GDS. It takes about an hour on one core, so it is
# run on its own and not by make signoff. The configuration is the level's
# with that one setting turned on, in the build folder.
SLOTS_EXTRA_CONFIG := $(SLOTS_BUILD)/padma_rrc64_slots.extra_rules.toml

slots-extra-drc: $(SLOTS_BUILD)/6_final.gds
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(SLOTS_CONFIG) > $(SLOTS_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(SLOTS_EXTRA_CONFIG)
	signoff run $(SLOTS_EXTRA_CONFIG) --only drc --out build/signoff/$(SLOTS_LEVEL).extra-drc

.PHONY: slots-bench-netlists slots-signoff slots-extra-drc $(SLOTS_SIGNOFF_CHECKS)

# Spare cells left by region, and the free area, after the ECO
slots-spares: $(SLOTS_BUILD)/6_final.def
	python3 scripts/spares_left.py $(DERIVATIVE_BUILD)/reports/2_2_spares.rpt $(SLOTS_BUILD)/reports/6_eco.changes.rpt \
	  --label "release 2.1"
	python3 scripts/free_area.py $(SLOTS_BUILD)/6_final.def --label "release 2.1"

.PHONY: slots-spares

# Picture of the ECO's wiring for the README
slots-doc-picture: $(SLOTS_BUILD)/6_final.def $(DERIVATIVE_FLOW)/picture_eco.py
	$(PICTURE_PYTHON) $(DERIVATIVE_FLOW)/picture_eco.py $< doc/layout-2.1-eco.png \
	  --changes $(SLOTS_BUILD)/reports/6_eco.changes.rpt \
	  --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: slots-doc-picture
