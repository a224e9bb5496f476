# Module miters of the surviving power mutants against release 2.1

POWER_MUTANT_MITER_OUT = $(or $(realpath build),$(CURDIR)/build)/power_mutant_miters
POWER_MUTANT_MITER_JOBS ?= 3
POWER_MUTANT_MITER_BUDGET ?= 900
POWER_MUTANT_MITER_TRIAL_DEPTH ?= 12

# Proofs: mutant patch, unit, miter options and depth. A proof name with a
# suffix runs the same mutant with other options.
m08_window_load_PATCH := m08_window_load
m08_window_load_MODULE := cone_expander
m08_window_load_FORMAL := --exclude eta_last --exclude phi_first --exclude phi_last --exclude position_slot --exclude look_slot \
  --invariants tests/power/mutants/formal/m08_window_load.svh
m08_window_load_DEPTH := 4

# Same, with walk_slot and look_slot compared only under their valid outputs
m08_window_load.valid_PATCH := m08_window_load
m08_window_load.valid_MODULE := cone_expander
m08_window_load.valid_FORMAL := $(m08_window_load_FORMAL) \
  --output-when walk_slot=walk_busy --output-when look_slot=look_valid
m08_window_load.valid_DEPTH := 4

# Bank A's output register left out
m19_bank_a_read_PATCH := m19_bank_a_read
m19_bank_a_read_MODULE := region_lookup
m19_bank_a_read_FORMAL := $(region_lookup_FORMAL) --exclude 'u_bank_a\.u_macro\.u_model\.a_dout'
m19_bank_a_read_DEPTH := $(region_lookup_DEPTH)

# Same, with entry_a compared where it is read and the first update lane's
# link and mask only under upd0_valid
m19_bank_a_read.valid_PATCH := m19_bank_a_read
m19_bank_a_read.valid_MODULE := region_lookup
m19_bank_a_read.valid_FORMAL := $(m19_bank_a_read_FORMAL) --exclude entry_a --exclude upd0_link --exclude upd0_mask \
  --invariants tests/power/mutants/formal/m19_bank_a_read.svh \
  --output-when upd0_link=upd0_valid --output-when upd0_mask=upd0_valid
m19_bank_a_read.valid_DEPTH := $(region_lookup_DEPTH)

# A register that loses its reset is left out of the twins, so it starts
# free. The resets are asserted in the first tick and free after it.
m07_rd_active_free_PATCH := m07_rd_active_free
m07_rd_active_free_MODULE := obj_fifo
m07_rd_active_free_FORMAL := $(obj_fifo_FORMAL) --invariants tests/power_formal/obj_fifo.svh --exclude rd_active_free
m07_rd_active_free_DEPTH := 4

m15_sync_stage2_PATCH := m15_sync_stage2
m15_sync_stage2_MODULE := obj_fifo
m15_sync_stage2_FORMAL := $(obj_fifo_FORMAL) --invariants tests/power_formal/obj_fifo.svh \
  --exclude 'u_sync_rd_request\.stage2'
m15_sync_stage2_DEPTH := 4

m25_issue_scan_PATCH := m25_issue_scan
m25_issue_scan_MODULE := bitmap_engine
m25_issue_scan_FORMAL := $(bitmap_engine_FORMAL) --exclude 'bank\[0\]\.issue_scan'
m25_issue_scan_DEPTH := $(bitmap_engine_DEPTH)

m27_hold_left_PATCH := m27_hold_left
m27_hold_left_MODULE := slot_table
m27_hold_left_FORMAL := --no-memories --exclude hold_left --invariants tests/power/mutants/formal/m27_hold_left.svh
m27_hold_left_DEPTH := 4

# The lost resets again, each reset driven by a model of the chip's reset
# synchronizer on the clock of the flops it resets (rrc_core.sv), so a
# reset is released only after two edges of that clock. The object FIFO's
# rd_clk is the idle-gated copy of rd_clk_free.
obj_fifo_RESET_SYNC := --reset-sync rd_rst_n=rd_clk_free --reset-sync wr_rst_n=wr_clk --gated-clock rd_clk=rd_clk_free

m07_rd_active_free.sync_PATCH := m07_rd_active_free
m07_rd_active_free.sync_MODULE := obj_fifo
m07_rd_active_free.sync_FORMAL := $(m07_rd_active_free_FORMAL) $(obj_fifo_RESET_SYNC) \
  --invariants tests/power/mutants/formal/m07_rd_active_free.svh
m07_rd_active_free.sync_DEPTH := 4

m15_sync_stage2.sync_PATCH := m15_sync_stage2
m15_sync_stage2.sync_MODULE := obj_fifo
m15_sync_stage2.sync_FORMAL := $(m15_sync_stage2_FORMAL) $(obj_fifo_RESET_SYNC) \
  --invariants tests/power/mutants/formal/m15_sync_stage2.svh
m15_sync_stage2.sync_DEPTH := 4
m15_sync_stage2.sync_TRIAL_DEPTH := 24

# The bitmap engine and the slot table run on the idle-gated core clock,
# which passes every edge while their reset is low
m25_issue_scan.sync_PATCH := m25_issue_scan
m25_issue_scan.sync_MODULE := bitmap_engine
m25_issue_scan.sync_FORMAL := $(m25_issue_scan_FORMAL) --reset-sync rst_n=clk \
  --invariants tests/power/mutants/formal/m25_issue_scan.svh
m25_issue_scan.sync_DEPTH := $(bitmap_engine_DEPTH)

# Same, with bank 0's macro output, read data and return data compared where
# they are used, and each bank's return data only while it is valid
m25_issue_scan.sync.valid_PATCH := m25_issue_scan
m25_issue_scan.sync.valid_MODULE := bitmap_engine
m25_issue_scan.sync.valid_FORMAL := $(m25_issue_scan.sync_FORMAL) --exclude 'bank\[0\]\.u_sram\.u_macro\.u_model\.a_dout' \
  --exclude 'bank\[0\]\.read_data_q' --exclude 'bank\[0\]\.return_data' \
  --invariants tests/power/mutants/formal/m25_issue_scan_data.svh --output-when bank_return_data=bank_return_valid
m25_issue_scan.sync.valid_DEPTH := $(bitmap_engine_DEPTH)

# Both again with the bitmap banks' words left out and a free read word
# shared by the two sides (tests/power_formal/bitmap_macro_free.sv), and the
# two sides' writes and reads asserted equal instead
bitmap_engine_FREE_MODELS := tests/power_formal/cells.sv tests/power_formal/bitmap_macro_free.sv

m25_issue_scan.sync.free_PATCH := m25_issue_scan
m25_issue_scan.sync.free_MODULE := bitmap_engine
m25_issue_scan.sync.free_MODELS := $(bitmap_engine_FREE_MODELS)
m25_issue_scan.sync.free_FORMAL := $(m25_issue_scan.sync_FORMAL) --invariants tests/power_formal/bitmap_engine_free.svh
m25_issue_scan.sync.free_DEPTH := $(bitmap_engine_DEPTH)

m25_issue_scan.sync.valid.free_PATCH := m25_issue_scan
m25_issue_scan.sync.valid.free_MODULE := bitmap_engine
m25_issue_scan.sync.valid.free_MODELS := $(bitmap_engine_FREE_MODELS)
m25_issue_scan.sync.valid.free_FORMAL := $(m25_issue_scan.sync.valid_FORMAL) \
  --invariants tests/power_formal/bitmap_engine_free.svh
m25_issue_scan.sync.valid.free_DEPTH := $(bitmap_engine_DEPTH)

m27_hold_left.sync_PATCH := m27_hold_left
m27_hold_left.sync_MODULE := slot_table
m27_hold_left.sync_FORMAL := $(m27_hold_left_FORMAL) --reset-sync rst_n=clk
m27_hold_left.sync_DEPTH := 4

# Control-draw survivor: the configuration gates no longer open on the
# first edge after the reset
m103_in_reset_PATCH := m103_in_reset
m103_in_reset_MODULE := cfg_regs
m103_in_reset_FORMAL := $(cfg_regs_FORMAL)
m103_in_reset_DEPTH := 4

POWER_MUTANT_MITERS := m08_window_load m08_window_load.valid m19_bank_a_read m19_bank_a_read.valid m07_rd_active_free \
  m15_sync_stage2 m25_issue_scan m27_hold_left m07_rd_active_free.sync m15_sync_stage2.sync m25_issue_scan.sync \
  m25_issue_scan.sync.valid m25_issue_scan.sync.free m25_issue_scan.sync.valid.free m27_hold_left.sync \
  m103_in_reset

# One proof: name. Leaves PASS, FAIL, UNKNOWN or ERROR in status and the
# seconds in seconds. A run stopped at its budget is UNKNOWN. A pass also
# needs the cover task to see both sides load after the reset.
define power_mutant_miter
$(POWER_MUTANT_MITER_OUT)/$(1)/status: tests/power/mutants/$($(1)_PATCH).patch $(POWER_FORMAL_INPUTS) $($(1)_MODELS) \
  mk/power_mutant_miters.mk \
  $(wildcard tests/power/mutants/formal/*.svh) $(GATING_FROM)/applied
	rm -rf $(POWER_MUTANT_MITER_OUT)/$(1) && mkdir -p $(POWER_MUTANT_MITER_OUT)/$(1)
	cp -r $(POWER_FORMAL_GATED) $(POWER_MUTANT_MITER_OUT)/$(1)/rtl
	patch -s -p2 -d $(POWER_MUTANT_MITER_OUT)/$(1)/rtl < tests/power/mutants/$($(1)_PATCH).patch
	python3 tests/power_formal/miter.py --module $($(1)_MODULE) --out $(POWER_MUTANT_MITER_OUT)/$(1)/miter \
	  --reference-rtl $(POWER_FORMAL_REFERENCE) --gated-rtl $(POWER_MUTANT_MITER_OUT)/$(1)/rtl \
	  --models $(or $($(1)_MODELS),$(POWER_FORMAL_MODELS)) $($(1)_FORMAL) --gate enable --merge \
	  --depth $($(1)_DEPTH) --trial-depth $(or $($(1)_TRIAL_DEPTH),$(POWER_MUTANT_MITER_TRIAL_DEPTH)) \
	  --timeout $(POWER_MUTANT_MITER_BUDGET) \
	  > $(POWER_MUTANT_MITER_OUT)/$(1)/miter.log 2>&1 \
	  || { cat $(POWER_MUTANT_MITER_OUT)/$(1)/miter.log; echo ERROR > $$@; exit 0; }
	start=$$$$(date +%s); \
	sby -f -d $(POWER_MUTANT_MITER_OUT)/$(1)/job $(POWER_MUTANT_MITER_OUT)/$(1)/miter/power_miter.sby prove \
	  > $(POWER_MUTANT_MITER_OUT)/$(1)/sby.log 2>&1; \
	echo $$$$(( $$$$(date +%s) - start )) > $(POWER_MUTANT_MITER_OUT)/$(1)/seconds
	(cut -d' ' -f1 $(POWER_MUTANT_MITER_OUT)/$(1)/job/status 2>/dev/null || echo ERROR) \
	  | sed 's/^TIMEOUT$$$$/UNKNOWN/' > $$@
	if [ "$$$$(cat $$@)" = PASS ]; then \
	  sby -f -d $(POWER_MUTANT_MITER_OUT)/$(1)/reach $(POWER_MUTANT_MITER_OUT)/$(1)/miter/power_miter.sby reach \
	    > $(POWER_MUTANT_MITER_OUT)/$(1)/reach.log 2>&1; \
	  (cut -d' ' -f1 $(POWER_MUTANT_MITER_OUT)/$(1)/reach/status 2>/dev/null || echo ERROR) \
	    > $(POWER_MUTANT_MITER_OUT)/$(1)/reach-status; fi
	if [ "$$$$(cat $$@)" = FAIL ]; then \
	  sby -f -d $(POWER_MUTANT_MITER_OUT)/$(1)/trial $(POWER_MUTANT_MITER_OUT)/$(1)/miter/power_miter.sby trial \
	    > $(POWER_MUTANT_MITER_OUT)/$(1)/trial.log 2>&1; \
	  (cut -d' ' -f1 $(POWER_MUTANT_MITER_OUT)/$(1)/trial/status 2>/dev/null || echo ERROR) \
	    | sed 's/^TIMEOUT$$$$/UNKNOWN/' > $(POWER_MUTANT_MITER_OUT)/$(1)/outputs-status; fi
endef

# Trials: mutant 7 with rd_active_free held while rd_rst_n is low, so the
# synchronizer's edges no longer clear it, and mutant 25 with the bank clear
# writing one row ahead, which only the write check of the free read word
# can see
POWER_MUTANT_MITER_TRIALS := m07_held_in_reset.sync m25_clear_ahead.sync.valid.free
m07_held_in_reset.sync_PATCH := formal/m07_held_in_reset
m07_held_in_reset.sync_MODULE := obj_fifo
m07_held_in_reset.sync_FORMAL := $(m07_rd_active_free.sync_FORMAL)
m07_held_in_reset.sync_DEPTH := 4

m25_clear_ahead.sync.valid.free_PATCH := formal/m25_clear_ahead
m25_clear_ahead.sync.valid.free_MODULE := bitmap_engine
m25_clear_ahead.sync.valid.free_MODELS := $(bitmap_engine_FREE_MODELS)
m25_clear_ahead.sync.valid.free_FORMAL := $(m25_issue_scan.sync.valid.free_FORMAL)
m25_clear_ahead.sync.valid.free_DEPTH := $(bitmap_engine_DEPTH)

$(foreach proof,$(POWER_MUTANT_MITERS) $(POWER_MUTANT_MITER_TRIALS),$(eval $(call power_mutant_miter,$(proof))))

power-mutant-miter-proofs: $(foreach proof,$(POWER_MUTANT_MITERS),$(POWER_MUTANT_MITER_OUT)/$(proof)/status)

# Lists every proof with its first failed assertion. Where the proof fails,
# the bounded run of the outputs alone tells whether an output differs.
power-mutant-miters: $(GATING_SOURCE)/applied
	$(MAKE) --no-print-directory -j $(POWER_MUTANT_MITER_JOBS) power-mutant-miter-proofs || true
	@failed=0; printf '%-32s %-8s %-6s %8s %-8s %s\n' proof status reach seconds outputs 'first failed assertion'; \
	for proof in $(POWER_MUTANT_MITERS); do \
	  folder=$(POWER_MUTANT_MITER_OUT)/$$proof; \
	  status=$$(cat $$folder/status 2>/dev/null || echo ERROR); \
	  reach=$$(cat $$folder/reach-status 2>/dev/null || echo -); \
	  seconds=$$(cat $$folder/seconds 2>/dev/null || echo -); \
	  outputs=$$(cat $$folder/outputs-status 2>/dev/null || echo -); \
	  assertion=$$(cat $$folder/sby.log $$folder/trial.log 2>/dev/null | grep -o 'failed assertion [^ ]*' \
	    | sed 's/.*power_miter\.//' | paste -sd' ' -); \
	  printf '%-32s %-8s %-6s %8s %-8s %s\n' $$proof $$status $$reach $$seconds $$outputs "$$assertion"; \
	  [ "$$status" = PASS ] && [ "$$reach" = PASS ] || failed=1; done; exit $$failed

# Passes only when every trial's proof fails at an assertion
power-mutant-miter-trial: $(GATING_SOURCE)/applied \
  $(foreach trial,$(POWER_MUTANT_MITER_TRIALS),$(POWER_MUTANT_MITER_OUT)/$(trial)/status)
	@failed=0; for trial in $(POWER_MUTANT_MITER_TRIALS); do \
	  folder=$(POWER_MUTANT_MITER_OUT)/$$trial; status=$$(cat $$folder/status); \
	  assertion=$$(grep -o 'failed assertion [^ ]*' $$folder/sby.log | sed 's/.*power_miter\.//' | head -1); \
	  printf '%s: %s %s\n' $$trial $$status "$$assertion"; [ "$$status" = FAIL ] && [ -n "$$assertion" ] || failed=1; \
	done; \
	exit $$failed

.PHONY: power-mutant-miters power-mutant-miter-proofs power-mutant-miter-trial
