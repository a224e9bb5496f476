# Layout trials of the derivative: each file in flow/padma_rrc64/trials
# changes a few of its settings and has its own folder in build/trials

TRIAL ?=
TRIAL_DIR = $(DERIVATIVE_FLOW)/trials
TRIAL_FILE = $(TRIAL_DIR)/$(TRIAL).tcl
TRIAL_BUILD = build/trials/$(TRIAL)
TRIALS = $(sort $(basename $(notdir $(wildcard $(TRIAL_DIR)/*.tcl))))

TRIAL_ON_FOLDER = $(MAKE) --no-print-directory BUILD=$(TRIAL_BUILD) \
  RTL_FILES="$(DERIVATIVE_RTL_FILES)" FLOW_DERIVATIVE=$(TRIAL_FILE) \
  FLOW_DERIVATIVE_FILES="$(DERIVATIVE_FLOW_FILES) $(TRIAL_FILE)"

# The derivative's netlist and its synthesis stamp, so that the trial's
# folder does not synthesize again
trial-netlist: derivative-source
	@test -n "$(TRIAL)" || { echo "trial: give TRIAL, one of: $(TRIALS)"; exit 1; }
	@test -f $(TRIAL_FILE) || { echo "trial: no $(TRIAL_FILE)"; exit 1; }
	$(DERIVATIVE_ON_FOLDER) $(DERIVATIVE_BUILD)/1_synth.v
	mkdir -p $(TRIAL_BUILD)/stamps $(TRIAL_BUILD)/logs $(TRIAL_BUILD)/reports
	cmp -s $(DERIVATIVE_STAMPS)/synth.stamp $(TRIAL_BUILD)/stamps/synth.stamp \
	  || cp $(DERIVATIVE_STAMPS)/synth.stamp $(TRIAL_BUILD)/stamps/synth.stamp
	cmp -s $(DERIVATIVE_BUILD)/1_synth.v $(TRIAL_BUILD)/1_synth.v \
	  || cp $(DERIVATIVE_BUILD)/1_synth.v $(TRIAL_BUILD)/1_synth.v
	rm -rf $(TRIAL_BUILD)/1_stages && cp -r $(DERIVATIVE_BUILD)/1_stages $(TRIAL_BUILD)/1_stages

place-trial cts-trial route-trial: %-trial: trial-netlist
	$(TRIAL_ON_FOLDER) $*

# Every trial through the routed database, one after the other, and a line
# for each from its clock stage and routes
TRIAL_SUMMARY := build/trials/summary.txt

trials:
	mkdir -p build/trials
	@for trial in $(TRIALS); do \
	  $(MAKE) --no-print-directory route-trial TRIAL=$$trial > build/trials/$$trial.make.log 2>&1; \
	  echo "$$trial: make exit $$?"; \
	done
	python3 tools/trial_summary.py $(addprefix build/trials/,$(TRIALS)) | tee $(TRIAL_SUMMARY)

.PHONY: trial-netlist place-trial cts-trial route-trial trials
