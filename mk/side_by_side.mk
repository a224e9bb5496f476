# Release 2.1 beside release 3.0 at the pins, from the chip testbench's
# stimulus: 3.0's RTL, 3.0's final netlist, and a copy of 3.0's RTL with a
# dropped enable that the comparison must catch

SIDE_OUT := build/side_by_side
SIDE_DIR := tests/side_by_side
SIDE_TIMEOUT ?= 900
SIDE_SEEDS ?= 3 4 5 6
SIDE_NETLIST ?= $(GATING_BUILD)/6_final.v
SIDE_TRIAL_PATCH := $(SIDE_DIR)/dropped_enable.patch

# The bench's runs of the level, then random traffic of further seeds
SIDE_RUNS = $(shell python3 -c 'import json; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open("power/design.json"))["bench"]["plusargs"]))') \
  $(foreach seed,$(SIDE_SEEDS),+test=random,+seed=$(seed))
SIDE_RUN_NAMES = $(subst +,,$(subst =,_,$(subst $(comma),_,$(SIDE_RUNS))))

# The bench fails release 2.1 itself on some added seeds (4 and 5), where
# the model's packets differ from the chip's. On added seeds the comparison
# is judged and the bench's verdict is only shown.
SIDE_ADDED_NAMES = $(foreach seed,$(SIDE_SEEDS),test_random_seed_$(seed))

SIDE_OLD_SOURCE := $(DERIVATIVE_SOURCE)
SIDE_OLD_RTL = $(addprefix $(SIDE_OLD_SOURCE)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SIDE_NEW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("power/design.json"))["files"]))')
SIDE_BENCH = $(GATING_SOURCE)/tb/padma_rrc_tb.sv

# The bench reads its cases from release 2.1's source folder, relative to
# the folder it runs in. Every run starts in $(SIDE_OUT)/run, where that path
# holds the level's cases and the added random ones.
SIDE_RUN_DIR := $(SIDE_OUT)/run
SIDE_CASES := $(SIDE_RUN_DIR)/$(SIDE_OLD_SOURCE)/tests/cases

side-by-side-cases: gating-source
	grep -q '"$(SIDE_OLD_SOURCE)/tests/cases/"' $(SIDE_BENCH) \
	  || { echo "side-by-side: the bench no longer reads its cases from $(SIDE_OLD_SOURCE)/tests/cases"; exit 1; }
	rm -rf $(SIDE_CASES) && mkdir -p $(SIDE_CASES)
	cp $(GATING_SOURCE)/tests/cases/* $(SIDE_CASES)/
	python3 $(SIDE_DIR)/random_cases.py --source $(GATING_SOURCE) --out $(SIDE_CASES) $(SIDE_SEEDS)

# The kit's clock gate model, which every gated register of both releases
# runs through
side-by-side-cell:
	$(if $(value side_sim_run),,$(error side-by-side: no simulator command, tools/tools.mk must define side_sim_run))
	mkdir -p $(SIDE_OUT)
	printf '%s\n' $(KIT_MODELS) $(SIDE_DIR)/clock_gate_cell_tb.sv > $(SIDE_OUT)/clock_gate_cell.f
	$(call side_sim_run,$(SIDE_OUT)/clock_gate_cell.f,clock_gate_cell_tb) > $(SIDE_OUT)/clock_gate_cell.log 2>&1 \
	  || { tail -20 $(SIDE_OUT)/clock_gate_cell.log; echo "side-by-side: the clock gate cell run failed"; exit 1; }
	grep '^CELL PASS' $(SIDE_OUT)/clock_gate_cell.log || { grep -E 'ERROR|^CELL' $(SIDE_OUT)/clock_gate_cell.log; exit 1; }

# Release 2.1's RTL with the suffix _r21
side-by-side-old: derivative-source
	rm -rf $(SIDE_OUT)/release21
	python3 $(SIDE_DIR)/rename_modules.py --suffix _r21 --out $(SIDE_OUT)/release21 \
	  --list $(SIDE_OUT)/release21.f $(SIDE_OLD_RTL)

# One comparison: folder, release 3.0's files, extra plusargs, summary
# options. A run that the timeout stops ends with status 124.
define side_by_side
	rm -rf $(1) && mkdir -p $(1)/release30
	python3 $(SIDE_DIR)/rename_modules.py --suffix _r30 --out $(1)/release30 --list $(1)/release30.f $(2)
	printf '%s\n' $(abspath $(KIT_MODELS)) > $(1)/files.f
	cat $(SIDE_OUT)/release21.f $(1)/release30.f >> $(1)/files.f
	printf '%s\n' $(abspath $(SIDE_DIR)/padma_rrc_pair.sv $(SIDE_BENCH)) >> $(1)/files.f
	@for run in $(SIDE_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  start=$$(date +%s.%N); \
	  (cd $(SIDE_RUN_DIR) && timeout $(SIDE_TIMEOUT) \
	    $(call side_sim_run,$(abspath $(1))/files.f,padma_rrc_tb) $$(echo $$run | tr ',' ' ') $(3)) \
	    > $(1)/$$name.log 2>&1; \
	  echo $$? > $(1)/$$name.status; \
	  echo "$$(date +%s.%N) - $$start" | bc > $(1)/$$name.seconds; \
	  echo "$$name: $$(grep -h '^SIDE-BY-SIDE \(PASS\|FAIL\)' $(1)/$$name.log || echo no verdict), exit $$(cat $(1)/$$name.status)"; \
	done
	python3 $(SIDE_DIR)/summary.py $(1) $(SIDE_RUN_NAMES) --added $(SIDE_ADDED_NAMES) $(4) > $(1)/summary.rpt; \
	  status=$$?; cat $(1)/summary.rpt; exit $$status
endef

side-by-side-setup: side-by-side-cell side-by-side-cases side-by-side-old

# Release 2.1's RTL beside release 3.0's RTL
power-side-by-side: side-by-side-setup
	$(call side_by_side,$(SIDE_OUT)/rtl,$(SIDE_NEW_RTL))

# Release 2.1's RTL beside release 3.0's final netlist. The netlist's
# scan_out carries the chains, which the RTL ties low, so it is left out.
power-side-by-side-netlist: side-by-side-setup
	test -s $(SIDE_NETLIST) || { echo "side-by-side: no netlist $(SIDE_NETLIST)"; exit 1; }
	$(call side_by_side,$(SIDE_OUT)/netlist,$(SIDE_NETLIST),+side_no_scan_out)

# A copy of release 3.0's RTL with one enable dropped. It passes only if the
# comparison finds a difference in some run.
SIDE_TRIAL := $(SIDE_OUT)/trial

power-side-by-side-trial: side-by-side-setup
	rm -rf $(SIDE_TRIAL)-source && mkdir -p $(SIDE_TRIAL)-source
	cp -r $(GATING_SOURCE)/rtl $(SIDE_TRIAL)-source/
	patch -p1 --quiet --no-backup-if-mismatch -d $(SIDE_TRIAL)-source < $(SIDE_TRIAL_PATCH)
	$(call side_by_side,$(SIDE_TRIAL),$(patsubst $(GATING_SOURCE)/%,$(SIDE_TRIAL)-source/%,$(SIDE_NEW_RTL)),,--expect-mismatch)

# Release 2.1's RTL alone where a slot's hold runs out while its event's
# objects queue at the walker: a directed case and the two failing seeds,
# each expected once by the model and once under the specified close rule.
# The model's cases must fail, the directed one on exactly the packets where
# the two expectations differ, and the others must pass.
HOLD_OUT := $(SIDE_OUT)/hold_backlog
HOLD_CASES := $(HOLD_OUT)/run/$(SIDE_OLD_SOURCE)/tests/cases
HOLD_SEEDS := 4 5
HOLD_RUNS := hold_backlog $(foreach seed,$(HOLD_SEEDS),random_s$(seed))

side-by-side-hold: derivative-source
	$(if $(value side_sim_run),,$(error side-by-side: no simulator command, tools/tools.mk must define side_sim_run))
	rm -rf $(HOLD_OUT) && mkdir -p $(HOLD_CASES)
	python3 $(SIDE_DIR)/hold_backlog.py write --source $(SIDE_OLD_SOURCE) --out $(HOLD_CASES) $(HOLD_SEEDS)
	@printf '%s\n' $(abspath $(KIT_MODELS) $(SIDE_OLD_RTL) $(SIDE_OLD_SOURCE)/tb/padma_rrc_tb.sv) > $(HOLD_OUT)/files.f
	@for name in $(foreach run,$(HOLD_RUNS),$(run)_model $(run)_spec); do \
	  (cd $(HOLD_OUT)/run && timeout $(SIDE_TIMEOUT) \
	    $(call side_sim_run,$(abspath $(HOLD_OUT))/files.f,padma_rrc_tb) +test=case +case=$$name) \
	    > $(HOLD_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "$$name: $$(grep -h '^BENCH' $(HOLD_OUT)/$$name.log || echo no verdict), exit $$status"; \
	done
	python3 $(SIDE_DIR)/hold_backlog.py judge --cases $(HOLD_CASES) \
	  $(foreach run,$(HOLD_RUNS),$(HOLD_OUT)/$(run)_model.log $(HOLD_OUT)/$(run)_spec.log)

.PHONY: side-by-side-cases side-by-side-cell side-by-side-old side-by-side-setup \
  power-side-by-side power-side-by-side-netlist power-side-by-side-trial side-by-side-hold
