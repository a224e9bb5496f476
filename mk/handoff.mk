# Hand-off views of the finished chip

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/logs
HANDOFF_CORNERS := $(shell sed -n 's/^set corners {\(.*\)}/\1/p' $(FLOW_DIR)/setup.tcl)
HANDOFF_MODES := func shift capture

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
  MANIFEST $(DESIGN).pinout.csv $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).pg.v $(DESIGN).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN).$(corner).lib $(DESIGN).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN).$(mode).sdc constraints/$(mode).sdc))

# Pinout of the routed pad ring, checked against the design plan's pad order
PINOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef)
PINOUT_RST ?= doc/pinout.rst
PINOUT_COMMAND = python3 $(FLOW_DIR)/pinout.py --def $(BUILD)/6_final.def $(addprefix --lef ,$(PINOUT_LEFS)) \
  --spec doc/specification.rst --rst $(PINOUT_RST)

# Sign-off's RC corners. The kit's extraction rules are nominal only, and
# sign-off makes max RC (slow corner) and min RC (fast corner) by scaling
# every capacitance of the nominal extraction, with resistance unchanged.
SPEF_NOMINAL := typ
handoff_scale = python3 $(FLOW_DIR)/scale_spef.py $(HANDOFF_DIR)/$(DESIGN).$(SPEF_NOMINAL).spef \
  $(HANDOFF_DIR)/$(DESIGN).$(1).spef --capacitance $(2) --note "$(3)" \
  && printf '%-9s %-24s %s\n' spef $(DESIGN).$(1).spef "$(DESIGN).$(SPEF_NOMINAL).spef with every capacitance times $(2) by $(FLOW_DIR)/scale_spef.py ($(3))" \
  >> $(HANDOFF_DIR)/MANIFEST

handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2) && printf '%-9s %-24s %s\n' $(3) $(2) "copy of $(1)" >> $(HANDOFF_DIR)/MANIFEST

# One layout session: view, mode, corner
handoff_session = RESULT_DIR=$(BUILD) HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
  $(PNR) $(FLOW_DIR)/handoff.tcl > $(HANDOFF_LOGS)/handoff.$(1).$(2).$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/handoff.$(1).$(2).$(3).log; exit 1; }

pinout: $(BUILD)/6_final.def
	$(PINOUT_COMMAND)

# Every Liberty model comes from a session with its corner alone, because
# with several corners loaded the fast model takes the slow corner's delays.
# Each is read back in a session of its own. The sessions run one after
# another.
# RELEASE selects the database: 1.4 is the 48-link chip's, 2.4 the 64-link
# chip's and 3.2 the clock-gated 64-link chip's. All three have one pad ring
# (release 1.0's pad order, with the IO fillers beside the supply pads), so
# each pinout must equal the committed page.
RELEASE ?= 1.4

ifeq ($(RELEASE),1.4)
handoff: handoff-views
	tail -n +2 doc/pinout.rst > $(HANDOFF_DIR)/pinout.committed.body
	tail -n +2 $(PINOUT_RST) | diff - $(HANDOFF_DIR)/pinout.committed.body \
	  && echo "handoff: release 1.4 pinout equals doc/pinout.rst"
handoff: PINOUT_RST = $(HANDOFF_DIR)/pinout.rst
else ifeq ($(RELEASE),2.4)
handoff: $(DERIVATIVE_SOURCE)/applied
	mkdir -p $(DERIVATIVE_BUILD)/handoff
	$(DERIVATIVE_ON_FOLDER) handoff-views RELEASE=2.4 PINOUT_RST=$(DERIVATIVE_BUILD)/handoff/pinout.rst
	tail -n +2 doc/pinout.rst > $(DERIVATIVE_BUILD)/handoff/pinout.committed.body
	tail -n +2 $(DERIVATIVE_BUILD)/handoff/pinout.rst | diff - $(DERIVATIVE_BUILD)/handoff/pinout.committed.body \
	  && echo "handoff: release 2.4 pinout equals doc/pinout.rst"
else ifeq ($(RELEASE),3.2)
# The clock-gated chip is a layout of its own on the 64-link chip's die and
# pads: its LEF and pinout must equal release 2.4's, which are made first,
# and the Liberty, netlists, SPEF and GDS are its own
handoff: $(GATING_SOURCE)/applied
	$(MAKE) --no-print-directory handoff RELEASE=2.4
	mkdir -p $(GATING_BUILD)/handoff
	$(GATING_ON_FOLDER) handoff-views RELEASE=3.2 PINOUT_RST=$(GATING_BUILD)/handoff/pinout.rst
	tail -n +2 doc/pinout.rst > $(GATING_BUILD)/handoff/pinout.committed.body
	tail -n +2 $(GATING_BUILD)/handoff/pinout.rst | diff - $(GATING_BUILD)/handoff/pinout.committed.body \
	  && echo "handoff: release 3.2 pinout equals doc/pinout.rst"
	python3 scripts/handoff_compare.py $(DERIVATIVE_BUILD)/handoff $(GATING_BUILD)/handoff --design $(DESIGN) \
	  --only $(DESIGN).lef $(DESIGN).pinout.csv
else
handoff:
	@echo "handoff: RELEASE must be 1.4, 2.4 or 3.2, not $(RELEASE)"; exit 1
endif

handoff-views: $(BUILD)/6_final.gds $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef
	mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_LOGS)
	rm -f $(HANDOFF_VIEWS)
	printf '%s\n' "# release $(RELEASE), from $(BUILD)/6_final.odb" > $(HANDOFF_DIR)/MANIFEST
	printf '%-9s %-24s %s\n' view file source >> $(HANDOFF_DIR)/MANIFEST
	$(PINOUT_COMMAND) --csv $(HANDOFF_DIR)/$(DESIGN).pinout.csv
	printf '%-9s %-24s %s\n' pinout $(DESIGN).pinout.csv "$(PINOUT_COMMAND) --csv $(DESIGN).pinout.csv" >> $(HANDOFF_DIR)/MANIFEST
	$(call handoff_copy,$(BUILD)/6_final.gds,$(DESIGN).gds,gds)
	$(call handoff_copy,$(BUILD)/6_final.v,$(DESIGN).v,netlist)
	$(call handoff_copy,$(BUILD)/6_final.spef,$(DESIGN).spef,spef)
	$(call handoff_session,abstract,func,$(firstword $(HANDOFF_CORNERS)))
	$(call handoff_session,parasitics,func,$(SPEF_NOMINAL))
	$(call handoff_scale,slow,1.12,max RC as sign-off's slow corner)
	$(call handoff_scale,fast,0.88,min RC as sign-off's fast corner)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,liberty,func,$$corner); \
	  $(call handoff_session,liberty_check,func,$$corner); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,sdc,$$mode,$(firstword $(HANDOFF_CORNERS))); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_copy,constraints/$$mode.sdc,constraints/$$mode.sdc,sdc) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  RESULT_DIR=$(BUILD) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) $(FLOW_DIR)/readback_timing.tcl \
	    > $(HANDOFF_LOGS)/handoff.readback.$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/handoff.readback.$$mode.$$corner.log; exit 1; }; \
	  cat $(HANDOFF_DIR)/readback.$$mode.$$corner.txt; \
	done; done
	$(FILL_PYTHON) $(FLOW_DIR)/readback_layout.py --gds $(HANDOFF_DIR)/$(DESIGN).gds --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --die $(DIE_SIZE) > $(HANDOFF_DIR)/readback.layout.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/readback.layout.txt; exit $$status
	for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	cat $(HANDOFF_DIR)/MANIFEST

.PHONY: handoff handoff-views pinout
