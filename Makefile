# Padma-RRC build: synthesis through placement and the early checks

DESIGN := padma_rrc
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
SDC_FILE ?= constraints/func.sdc
# The fixes of fixes/ go into every product line's sources, and the 48-link
# chip's are built from rtl/ in its build folder (mk/line48.mk)
FIX_PATCHES := $(sort $(wildcard fixes/[0-9]*.patch))
LINE48_SOURCE := build/$(DESIGN)/src
LINE48_PATCHES := eco/crc/crc_start.patch eco/crc/cases.patch fixes/bench48.patch $(FIX_PATCHES)
LINE48_RTL_FILES := $(addprefix $(LINE48_SOURCE)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_FILES := $(LINE48_RTL_FILES)
FLOW_LIB := $(wildcard flow/lib/*.tcl)
FLOW_DIR := flow/$(DESIGN)
OPENROAD ?= openroad

# A derivative runs the same stages with its own settings file over these
# (mk/derivative.mk), and every stage reads all its files
FLOW_DERIVATIVE ?=
FLOW_DERIVATIVE_FILES ?=
FLOW_SETUP_FILES = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DERIVATIVE_FILES)
export FLOW_DERIVATIVE

MODES := func capture shift
MODE_CHECKS := $(foreach mode,$(MODES),$(BUILD)/reports/3_place.$(mode).checks.rpt)

export SDC_FILE

include tools/tools.mk

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
picture: $(BUILD)/3_place.png

# Content stamps: a stage runs again only when what it reads has changed
$(STAMPS)/synth.stamp: $(RTL_FILES) FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl $(SDC_FILE) $(RTL_FILES)

$(STAMPS)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@python3 scripts/stamp.py $@ $< $(SDC_FILE) $(FLOW_LIB) $(FLOW_SETUP_FILES) \
	  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/pdn.tcl

$(STAMPS)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SDC_FILE) $(FLOW_LIB) $(FLOW_SETUP_FILES) $(FLOW_DIR)/place.tcl

# Floorplan, scan flops and power grid
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.stamp
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR) $(FLOW_DIR)/floorplan.tcl > $(BUILD)/logs/2_1_floorplan.log 2>&1
	$(PNR) $(FLOW_DIR)/scan.tcl > $(BUILD)/logs/2_2_scan.log 2>&1
	$(PNR) $(FLOW_DIR)/pdn.tcl > $(BUILD)/logs/2_3_pdn.log 2>&1

# Placement, with scan chains stitched after global placement
$(BUILD)/3_place.odb: $(STAMPS)/place.stamp
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR) $(FLOW_DIR)/place.tcl > $(BUILD)/logs/3_place.log 2>&1
	grep -E '^(tns|wns|worst slack)' $(BUILD)/reports/3_place.timing.rpt

$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb
	@test -s $@

$(BUILD)/%.png: $(BUILD)/%.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* $(OPENROAD) -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/logs/$*.picture.log 2>&1

# Picture of the routed chip for the README, standard cells coloured by
# unit. It needs a Python with the klayout module.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_FILE ?= doc/layout-1.4.png

doc-picture: $(BUILD)/6_final.def $(FLOW_DIR)/picture_units.py
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PICTURE_PYTHON) $(FLOW_DIR)/picture_units.py $< $(PICTURE_FILE) \
	  --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref \
	  --report $(BUILD)/reports/6_final.units.rpt \
	  > $(BUILD)/logs/doc_picture.log 2>&1 || (tail -20 $(BUILD)/logs/doc_picture.log; exit 1)
	cat $(BUILD)/reports/6_final.units.rpt

# Checks
check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings $(FLOW_DIR)/setup.tcl

# The sign-off configuration and level of the folder's design
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_LEVEL ?= $(DESIGN)

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/$(SIGNOFF_LEVEL).placed-early

# Constraints of every mode on the placed design
$(BUILD)/reports/3_place.%.checks.rpt: $(BUILD)/3_place.odb constraints/%.sdc $(FLOW_LIB)
	SDC_FILE=constraints/$*.sdc MODE=$* DESIGN=$(DESIGN) $(PNR) flow/lib/check_mode.tcl > $(BUILD)/logs/3_check_$*.log 2>&1

# CI: synthesis through global placement, then the checks on macros,
# supplies and the constraints of each mode
ci-flow: place $(MODE_CHECKS) ci-flow-log
	awk '$$2 != 0 { print "ci-flow:", FILENAME, $$0; failed = 1 } END { exit failed }' \
	  $(BUILD)/reports/3_place.checks.rpt $(MODE_CHECKS)

-include mk/*.mk

clean:
	rm -rf $(BUILD)

FORCE:

.PHONY: all synth floorplan place picture doc-picture check-floorplan early ci-flow ci clean FORCE
