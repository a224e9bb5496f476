# Formal miters of the gated units against release 2.1 with SymbiYosys

POWER_FORMAL_DIR = $(or $(realpath build),$(CURDIR)/build)/power_formal
POWER_FORMAL_REFERENCE := $(GATING_FROM)/rtl
POWER_FORMAL_GATED := $(GATING_SOURCE)/rtl
POWER_FORMAL_MODELS := tests/power_formal/cells.sv tests/mutants/formal/sram_2p_model.sv \
  tests/mutants/formal/rm_ihpsg13_2p_256x32.sv tests/power_formal/macros.sv
POWER_FORMAL_INPUTS := $(GATING_SOURCE)/applied tests/power_formal/miter.py $(POWER_FORMAL_MODELS) \
  $(wildcard tests/power_formal/*.svh)

# Proofs run three at a time, each stopped at its budget in seconds
POWER_FORMAL_JOBS ?= 3
POWER_FORMAL_BUDGET ?= 1500
POWER_FORMAL_DEPTH ?= 4

# Units and their own options
POWER_FORMAL_MODULES := req_transmitter slot_table cone_expander region_lookup scoreboard \
  cfg_regs bitmap_engine pkt_fifo obj_fifo
# Registers that load only with their valid bit are left out of the twins,
# and a deeper induction covers them instead
region_lookup_FORMAL := --parameter LINKS=64 --exclude 'region_d\d' --exclude 'read_bank_d\d' \
  --exclude 'commit_bank_d\d' --exclude 'second_(link|slot|mask)'
region_lookup_DEPTH := 6
bitmap_engine_FORMAL := --parameter LINKS=64 --exclude '.*last_write_\w+' --exclude '.*prior_write_data'
bitmap_engine_DEPTH := 6
# The bank models' words stay arrays of the solver, one shared by both sides
# with their writes asserted equal. Mapped to flops, the four banks of both
# sides left the proof undecided at 900 s.
bitmap_engine_MEMORY := --memory words
cfg_regs_FORMAL := --parameter LINKS=64
scoreboard_FORMAL := --parameter LINKS=64
obj_fifo_FORMAL := --exclude pin_data

# Units also proved with the gate's latch on a free clock, beside the load
# enable model that every unit gets
POWER_FORMAL_LATCH := req_transmitter

# The bitmap engine again with its banks cut to their output registers and
# one free read word for both sides, while the two sides must write the same
# rows and read the same row (tests/power_formal/README.rst). A pass holds
# for the full banks as well.
bitmap_engine.free_MODELS := tests/power_formal/cells.sv tests/power_formal/bitmap_macro_free.sv
bitmap_engine.free_OPTIONS := --invariants tests/power_formal/bitmap_engine_free.svh

POWER_FORMAL_PROOFS := $(POWER_FORMAL_MODULES) $(addsuffix .latch,$(POWER_FORMAL_LATCH)) bitmap_engine.free

# The trial drops one term of one gate's enable in a copy of release 3.0
POWER_FORMAL_TRIAL := req_transmitter
POWER_FORMAL_TRIAL_PATCH := tests/power_formal/trial.patch
POWER_FORMAL_TRIAL_DEPTH ?= 20

# One run: unit, folder, release 3.0 sources, sby task, depth, gate model,
# models and options. A unit's _MEMORY options apply to its default models.
# Leaves the word PASS, FAIL, UNKNOWN or ERROR in status, and the seconds in
# seconds. A run stopped at its budget counts as UNKNOWN. A proof also needs
# its cover task to find both sides loading after the reset (reach).
define power_formal_run
	rm -rf $(2) && mkdir -p $(2)
	python3 tests/power_formal/miter.py --module $(1) --out $(2) \
	  --reference-rtl $(POWER_FORMAL_REFERENCE) --gated-rtl $(3) \
	  --models $(or $(7),$(POWER_FORMAL_MODELS)) $($(1)_FORMAL) $(8) \
	  $(if $(7),,$($(1)_MEMORY)) \
	  $(if $(wildcard tests/power_formal/$(1).svh),--invariants tests/power_formal/$(1).svh) \
	  --gate $(6) $(if $(filter enable,$(6)),--merge) --depth $(5) --trial-depth $(5) \
	  --timeout $(POWER_FORMAL_BUDGET)
	start=$$$$(date +%s); \
	sby -f -d $(2)/job $(2)/power_miter.sby $(4) > $(2)/sby.log 2>&1; \
	echo $$$$(( $$$$(date +%s) - start )) > $(2)/seconds
	grep -h 'summary\|DONE' $(2)/sby.log | sed 's/^.*\] //'
	(cut -d' ' -f1 $(2)/job/status 2>/dev/null || echo ERROR) \
	  | sed 's/^TIMEOUT$$$$/UNKNOWN/' > $(2)/status
	$(if $(filter prove,$(4)),sby -f -d $(2)/reach $(2)/power_miter.sby reach > $(2)/reach.log 2>&1; \
	  (cut -d' ' -f1 $(2)/reach/status 2>/dev/null || echo ERROR) > $(2)/reach-status)
endef

define power_formal_proof
$(POWER_FORMAL_DIR)/$(1)/status: $(POWER_FORMAL_INPUTS) $(GATING_FROM)/applied $($(1)_MODELS)
	$(call power_formal_run,$(basename $(1)),$(POWER_FORMAL_DIR)/$(1),$(POWER_FORMAL_GATED),prove,$(or $($(basename $(1))_DEPTH),$(POWER_FORMAL_DEPTH)),$(if $(filter .latch,$(suffix $(1))),latch,enable),$($(1)_MODELS),$($(1)_OPTIONS))
endef

$(foreach proof,$(POWER_FORMAL_PROOFS),$(eval $(call power_formal_proof,$(proof))))

power-formal-proofs: $(foreach proof,$(POWER_FORMAL_PROOFS),$(POWER_FORMAL_DIR)/$(proof)/status)

# Every proof has to pass. A unit whose file changed and that has no miter
# here is listed too.
power-formal: $(GATING_SOURCE)/applied
	$(MAKE) --no-print-directory -j $(POWER_FORMAL_JOBS) power-formal-proofs || true
	@failed=0; printf '%-22s %-8s %-6s %8s %6s\n' proof status reach seconds depth; \
	for proof in $(POWER_FORMAL_PROOFS); do \
	  status=$$(cat $(POWER_FORMAL_DIR)/$$proof/status 2>/dev/null || echo ERROR); \
	  reach=$$(cat $(POWER_FORMAL_DIR)/$$proof/reach-status 2>/dev/null || echo ERROR); \
	  seconds=$$(cat $(POWER_FORMAL_DIR)/$$proof/seconds 2>/dev/null || echo -); \
	  depth=$$(sed -n 's/^prove: depth //p' $(POWER_FORMAL_DIR)/$$proof/power_miter.sby 2>/dev/null); \
	  printf '%-22s %-8s %-6s %8s %6s\n' $$proof $$status $$reach $$seconds $$depth; \
	  [ "$$status" = PASS ] && [ "$$reach" = PASS ] || failed=1; done; \
	for file in $(POWER_FORMAL_GATED)/*.sv; do \
	  module=$$(basename $$file .sv); \
	  cmp -s $$file $(POWER_FORMAL_REFERENCE)/$$module.sv && continue; \
	  echo " $(POWER_FORMAL_MODULES) " | grep -q " $$module " || echo "changed, no miter: $$module"; \
	done; \
	[ $$failed = 0 ] || echo "power-formal: not every proof passed"; exit $$failed

# Passes only when the miter fails at an output of the broken copy
define power_formal_trial
$(POWER_FORMAL_DIR)/trial/status: $(POWER_FORMAL_INPUTS) $(GATING_FROM)/applied $(POWER_FORMAL_TRIAL_PATCH)
	rm -rf $(POWER_FORMAL_DIR)/trial-rtl && cp -r $(POWER_FORMAL_GATED) $(POWER_FORMAL_DIR)/trial-rtl
	patch -s -p1 -d $(POWER_FORMAL_DIR)/trial-rtl < $(POWER_FORMAL_TRIAL_PATCH)
	$(call power_formal_run,$(POWER_FORMAL_TRIAL),$(POWER_FORMAL_DIR)/trial,$(POWER_FORMAL_DIR)/trial-rtl,trial,$(POWER_FORMAL_TRIAL_DEPTH),enable)
endef

$(eval $(power_formal_trial))

power-formal-trial: $(POWER_FORMAL_DIR)/trial/status
	@status=$$(cat $<); echo "$(POWER_FORMAL_TRIAL) with a dropped enable term: $$status"; \
	[ "$$status" = FAIL ] && grep -q 'failed assertion .*output_' $(POWER_FORMAL_DIR)/trial/sby.log

# The full-bank bitmap engine proof on a copy of release 3.0 whose bank 3
# skips the clear after reset must fail at that bank's shared array
POWER_FORMAL_BANK_TRIAL_PATCH := tests/power_formal/bank_trial.patch

define power_formal_bank_trial
$(POWER_FORMAL_DIR)/bank-trial/status: $(POWER_FORMAL_INPUTS) $(GATING_FROM)/applied $(POWER_FORMAL_BANK_TRIAL_PATCH)
	mkdir -p $(POWER_FORMAL_DIR) && rm -rf $(POWER_FORMAL_DIR)/bank-trial-rtl
	cp -r $(POWER_FORMAL_GATED) $(POWER_FORMAL_DIR)/bank-trial-rtl
	patch -s -p1 -d $(POWER_FORMAL_DIR)/bank-trial-rtl < $(POWER_FORMAL_BANK_TRIAL_PATCH)
	$(call power_formal_run,bitmap_engine,$(POWER_FORMAL_DIR)/bank-trial,$(POWER_FORMAL_DIR)/bank-trial-rtl,prove,$(bitmap_engine_DEPTH),enable)
endef

$(eval $(power_formal_bank_trial))

power-formal-bank-trial: $(POWER_FORMAL_DIR)/bank-trial/status
	@status=$$(cat $<); echo "bitmap_engine with bank 3 left uncleared: $$status"; \
	[ "$$status" = FAIL ] && grep -q 'failed assertion .*write_check_bank_3_' $(POWER_FORMAL_DIR)/bank-trial/sby.log

.PHONY: power-formal power-formal-proofs power-formal-trial power-formal-bank-trial
