# Clock trees, routing, fill and GDS after placement

KLAYOUT ?= klayout
CLOCK_STAGE ?= 6_final

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
gds: $(BUILD)/6_final.gds

# A level's own steps of the clock stage, which no other stage reads
FLOW_CTS_FILES ?=

$(STAMPS)/cts.stamp: $(BUILD)/3_place.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SDC_FILE) $(FLOW_LIB) $(FLOW_SETUP_FILES) $(FLOW_DIR)/cts.tcl $(FLOW_CTS_FILES)

$(STAMPS)/route.stamp: $(BUILD)/4_cts.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SDC_FILE) $(FLOW_LIB) $(FLOW_SETUP_FILES) $(FLOW_DIR)/route.tcl

$(STAMPS)/finish.stamp: $(BUILD)/5_route.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SDC_FILE) $(FLOW_LIB) $(FLOW_SETUP_FILES) $(FLOW_DIR)/finish.tcl

# Clock trees and repair at the slow and fast corners
$(BUILD)/4_cts.odb: $(STAMPS)/cts.stamp
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR) $(FLOW_DIR)/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1
	grep -E '^(tns|wns|worst slack)' $(BUILD)/reports/4_cts.slow.timing.rpt $(BUILD)/reports/4_cts.fast.timing.rpt

# Global route, antenna repair and detailed route
$(BUILD)/5_route.odb: $(STAMPS)/route.stamp
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR) $(FLOW_DIR)/route.tcl > $(BUILD)/logs/5_route.log 2>&1
	grep -E '^(tns|wns|worst slack)' $(BUILD)/reports/5_route.slow.timing.rpt $(BUILD)/reports/5_route.fast.timing.rpt

# Fill cells and the final database
$(BUILD)/6_final.odb: $(STAMPS)/finish.stamp
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR) $(FLOW_DIR)/finish.tcl > $(BUILD)/logs/6_finish.log 2>&1

$(BUILD)/4_cts.def: $(BUILD)/4_cts.odb
	@test -s $@
$(BUILD)/5_route.def: $(BUILD)/5_route.odb
	@test -s $@
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -s $@

# Layout with the cells', SRAMs', pads' and bond pads' own GDS
$(BUILD)/6_merged.gds: $(BUILD)/6_final.def $(FLOW_DIR)/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py \
	  -rd def=$< -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; exit 1)
	tail -3 $(BUILD)/logs/6_gds.log

# The kit's seal ring at the die's size, from the kit's own generator
DIE_SIZE := $(shell sed -n 's/^set die_size //p' $(FLOW_DIR)/setup.tcl)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(BUILD)/6_sealring.gds: $(FLOW_DIR)/setup.tcl
	mkdir -p $(BUILD)/logs
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) QT_QPA_PLATFORM=offscreen $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$(abspath $@) \
	  > $(BUILD)/logs/6_sealring.log 2>&1 || (tail -20 $(BUILD)/logs/6_sealring.log; exit 1)
	test -s $@

# Seal ring and density fill (Activ, GatPoly, Metal1 to Metal5) in the top
# cell. It needs a Python with the klayout module; the fill's densities go to
# the reports.
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_THREADS := 8
FILL_ARGS ?= --gatpoly crossing

$(BUILD)/6_final.gds: $(BUILD)/6_merged.gds $(BUILD)/6_sealring.gds $(FLOW_DIR)/fill.py
	$(FILL_PYTHON) $(FLOW_DIR)/fill.py $< $@ --seal $(BUILD)/6_sealring.gds \
	  --threads $(FILL_THREADS) --report $(BUILD)/reports/6_fill.rpt $(FILL_ARGS) \
	  > $(BUILD)/logs/6_fill.log 2>&1 || (tail -20 $(BUILD)/logs/6_fill.log; exit 1)
	cat $(BUILD)/reports/6_fill.rpt

# Insertion delay and skew of every clock domain in every mode
CLOCK_MODES := func shift capture
CLOCK_CORNERS := slow fast
CLOCK_REPORT_ARGS ?=

clock-report: $(BUILD)/$(CLOCK_STAGE).odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  RESULT_DIR=$(BUILD) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(PNR) scripts/clock_report.tcl \
	    > $(BUILD)/logs/$(CLOCK_STAGE).clocks.$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(CLOCK_STAGE).clocks.$$mode.$$corner.log; exit 1; }; \
	done; done
	python3 scripts/clock_report.py $(BUILD)/reports --stage $(CLOCK_STAGE) $(CLOCK_REPORT_ARGS) > $(BUILD)/reports/$(CLOCK_STAGE).clocks.rpt; \
	  status=$$?; cat $(BUILD)/reports/$(CLOCK_STAGE).clocks.rpt; exit $$status

.PHONY: cts route gds clock-report

# The kit's main and maximal DRC decks on the pad ring cut out of the final
# GDS, where sign-off counts no marker inside a pad (scripts/pad_ring_drc.py).
# The bands reach 20 um past the pads' inner edge. The trial moves each IOVdd
# pad to abut its neighbour again and must fail on the contact space rule.
PAD_RING_DEPTH := 340
PAD_RING_THREADS := 4

pad-ring-drc: $(BUILD)/6_final.gds
	$(FILL_PYTHON) scripts/pad_ring_drc.py $< $(DIE_SIZE) $(PAD_RING_DEPTH) $(BUILD)/pad_ring_drc \
	  --threads $(PAD_RING_THREADS) > $(BUILD)/logs/pad_ring_drc.log 2>&1; \
	  status=$$?; grep -v '^  recommended' $(BUILD)/logs/pad_ring_drc.log | tail -40; \
	  grep '^  recommended' $(BUILD)/logs/pad_ring_drc.log | cut -c1-100; exit $$status

pad-ring-drc-trial: $(BUILD)/6_final.gds
	if $(FILL_PYTHON) scripts/pad_ring_drc.py $< $(DIE_SIZE) $(PAD_RING_DEPTH) $(BUILD)/pad_ring_drc_trial \
	  --threads $(PAD_RING_THREADS) --decks main --trial > $(BUILD)/logs/pad_ring_drc_trial.log 2>&1; then \
	  echo "pad-ring drc trial: the check passed with the IOVdd pads abutting"; exit 1; fi
	grep '^  FAIL Cnt.b' $(BUILD)/pad_ring_drc_trial/pad_ring_drc.rpt \
	  || { tail -20 $(BUILD)/logs/pad_ring_drc_trial.log; echo "pad-ring drc trial: no Cnt.b marker"; exit 1; }
	echo "pad-ring drc trial: fails as it should"

# The kit's two decks on every ordered pair of the chip's pad types, abutting
# and with one 1 um IO filler between, from the kit's pad GDS: fails if a
# pair with the filler breaks a required rule (scripts/pad_pairs_drc.py)
pad-pairs:
	mkdir -p build/pad_pairs
	$(FILL_PYTHON) scripts/pad_pairs_drc.py build/pad_pairs --threads $(PAD_RING_THREADS)

# Picture of the east edge around the IOVDD/IOVSS pair at y = 1040 um, with
# the 1 um IO filler between them, from the final GDS
PAD_GAP_PICTURE ?= doc/pad-gap-1.4.png

pad-gap-picture: $(BUILD)/6_final.gds flow/padma_rrc/picture_pad_gap.py
	QT_QPA_PLATFORM=offscreen $(FILL_PYTHON) flow/padma_rrc/picture_pad_gap.py $< \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PAD_GAP_PICTURE)

.PHONY: pad-ring-drc pad-ring-drc-trial pad-gap-picture pad-pairs

# Depth, arrival and recovery and removal slack of every reset tree
RESET_STAGE ?= 6_final

reset-report: $(BUILD)/$(RESET_STAGE).odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	for corner in $(CLOCK_CORNERS); do \
	  RESULT_DIR=$(BUILD) RESET_STAGE=$(RESET_STAGE) RESET_CORNER=$$corner $(PNR) scripts/reset_report.tcl \
	    > $(BUILD)/logs/$(RESET_STAGE).resets.$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(RESET_STAGE).resets.$$corner.log; exit 1; }; \
	done
	python3 scripts/reset_report.py $(BUILD)/reports --stage $(RESET_STAGE) > $(BUILD)/reports/$(RESET_STAGE).resets.rpt; \
	  status=$$?; cat $(BUILD)/reports/$(RESET_STAGE).resets.rpt; exit $$status

# The flow's own checks of the finished layout: macros, supplies and the
# request outputs' delay cells
flow-checks: $(BUILD)/6_final.odb
	cat $(BUILD)/reports/6_final.checks.rpt
	awk '$$2 != 0 { print "flow-checks:", FILENAME, $$0; failed = 1 } END { exit failed }' \
	  $(BUILD)/reports/6_final.checks.rpt

.PHONY: reset-report flow-checks

# Parts of the request bus's output window at both corners, for the
# derivation in the specification
WINDOW_STAGE ?= 6_final

request-window: $(BUILD)/$(WINDOW_STAGE).odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	for corner in $(CLOCK_CORNERS); do \
	  RESULT_DIR=$(BUILD) WINDOW_STAGE=$(WINDOW_STAGE) WINDOW_CORNER=$$corner $(PNR) scripts/request_window.tcl \
	    > $(BUILD)/logs/$(WINDOW_STAGE).window.$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(WINDOW_STAGE).window.$$corner.log; exit 1; }; \
	  cat $(BUILD)/reports/$(WINDOW_STAGE).window.$$corner.clock.txt; \
	  column -s, -t $(BUILD)/reports/$(WINDOW_STAGE).window.$$corner.csv; \
	done

.PHONY: request-window

# Worst paths into the credit arbiter and the throttle OR at both corners
wide-paths: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	for corner in $(CLOCK_CORNERS); do \
	  PATHS_CORNER=$$corner $(PNR) scripts/wide_paths.tcl > $(BUILD)/logs/6_final.wide_paths.$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/6_final.wide_paths.$$corner.log; exit 1; }; \
	  cat $(BUILD)/reports/6_final.wide_paths.$$corner.txt; \
	done

.PHONY: wide-paths
