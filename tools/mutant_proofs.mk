# Proofs that a surviving sign-off mutant changes no output of its unit.
# Each unit holds the RTL module of the mutant behind the reset
# synchronizers that feed it in the core, so a domain reset is released only
# through its reset_sync, as on the chip. The mutant is a patched copy of the
# RTL, synthesized with its registers kept, and the reference is the RTL.

MUTANT_DIR = $(or $(realpath build),$(CURDIR)/build)/mutants
MUTANT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_LIBS = $(MUTANT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(MUTANT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(MUTANT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Units: top, files, clocks, resets held at the start
OBJ_FIFO_UNIT := obj_fifo_unit
OBJ_FIFO_UNIT_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sram_2p_256x32.sv rtl/obj_fifo.sv \
  tests/mutants/obj_fifo_unit.sv
OBJ_FIFO_UNIT_CLOCKS := wr_clk, rd_clk, rd_clk_free
OBJ_FIFO_UNIT_RESETS := rd_reset_n_async: 0, wr_reset_n_async: 0

# Proofs that must end equivalent, and the trial that must end different
MUTANT_PROOFS := m06_rd_active_free
MUTANT_TRIAL := m97_framing_gray

m06_rd_active_free_UNIT := OBJ_FIFO_UNIT
m97_framing_gray_UNIT := OBJ_FIFO_UNIT

MUTANT_BUDGET_S ?= 300

# One proof: mutant name. The checker's exit code is left in the file rc,
# which the proofs and the trial each judge their own way.
define mutant_proof
$(MUTANT_DIR)/$(1)/rc: tests/mutants/$(1).patch $($($(1)_UNIT)_FILES) tools/mutant_synth.tcl FORCE
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/copy
	cp -r rtl tests $(MUTANT_DIR)/$(1)/copy/
	patch -s -p1 -d $(MUTANT_DIR)/$(1)/copy < tests/mutants/$(1).patch
	$(SYNTH_TOOL) tools/mutant_synth.tcl $(MUTANT_DIR)/$(1)/synth $($($(1)_UNIT)) \
	  $(addprefix $(MUTANT_DIR)/$(1)/copy/,$($($(1)_UNIT)_FILES)) > $(MUTANT_DIR)/$(1)/synth.log 2>&1 \
	  || (tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1)
	$(SYNTH_TOOL) ref --top $($($(1)_UNIT)) $(addprefix --lib ,$(MUTANT_LIBS)) --all-boxes \
	  --findings $(MUTANT_DIR)/$(1)/in/ref.found -o $(MUTANT_DIR)/$(1)/in/ref.v $($($(1)_UNIT)_FILES) \
	  > $(MUTANT_DIR)/$(1)/ref.log 2>&1 || (tail -20 $(MUTANT_DIR)/$(1)/ref.log; exit 1)
	cp $(MUTANT_DIR)/$(1)/synth/net.v $(MUTANT_DIR)/$(1)/in/net.v
	cp -r $(MUTANT_DIR)/$(1)/synth/stages $(MUTANT_DIR)/$(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $($($(1)_UNIT))" \
	  "verilog_design2_top: $($($(1)_UNIT))" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(MUTANT_LIBS),'$(lib)'))]" \
	  "mode: reset" \
	  "reset: {$($($(1)_UNIT)_RESETS)}" \
	  "reset_cycles: 3" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$($($(1)_UNIT)_CLOCKS)]" \
	  "control_rule: off" \
	  "hints: [in/stages]" \
	  "threads: 4" \
	  "budget_wall_s: $(MUTANT_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(MUTANT_DIR)/$(1)/job.yaml
	cd $(MUTANT_DIR)/$(1) && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$$$? > rc; }
	grep -h 'Verdict' $(MUTANT_DIR)/$(1)/eqcheck.log
endef

$(foreach mutant,$(MUTANT_PROOFS) $(MUTANT_TRIAL),$(eval $(call mutant_proof,$(mutant))))

# Each proof has to end equivalent (exit 0)
mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),$(MUTANT_DIR)/$(mutant)/rc)
	@failed=0; for mutant in $(MUTANT_PROOFS); do \
	  code=$$(cat $(MUTANT_DIR)/$$mutant/rc); echo "$$mutant: exit $$code"; \
	  [ "$$code" = 0 ] || failed=1; done; exit $$failed

# Passes only when the visible mutant is found different (exit 1)
mutant-proofs-trial: $(foreach mutant,$(MUTANT_TRIAL),$(MUTANT_DIR)/$(mutant)/rc)
	@failed=0; for mutant in $(MUTANT_TRIAL); do \
	  code=$$(cat $(MUTANT_DIR)/$$mutant/rc); echo "$$mutant: exit $$code"; \
	  [ "$$code" = 1 ] || failed=1; done; exit $$failed


.PHONY: mutant-proofs mutant-proofs-trial
