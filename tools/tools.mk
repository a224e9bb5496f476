# Tool invocations for synthesis, layout and the equivalence check

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

PNR_THREADS := 8
PNR = $(PNR_TOOL) -threads $(PNR_THREADS) -exit

# Four-state simulation of the project's own tests: file list, top module.
# -nospecify because the SRAM models report zero-delay hold checks otherwise.
SIM_TOOL := poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
sim_run = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2)

# The side-by-side runs (mk/side_by_side.mk). The simulator's build takes
# every core unless --build-threads caps it, and two of each keep a run to
# three threads at its peak. A target that must keep to fewer sets
# SIDE_SIM_THREADS (one gives about 1.3 cores on average).
SIDE_SIM_THREADS ?= 2
side_sim_run = $(SIM_TOOL) sim -nospecify --threads $(SIDE_SIM_THREADS) --build-threads $(SIDE_SIM_THREADS) \
  --seed $(SIM_SEED) -f $(1) --top $(2)

SLOW_LIBS := \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis into a result folder of other RTL (the earlier ECOs' patched
# copies in eco/crc/eco.mk and eco/slots/slots.mk, outside the build):
# result folder, RTL files
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(SDC_FILE) $(2) > $(1)/logs/1_synth.log 2>&1 \
  || (tail -20 $(1)/logs/1_synth.log; exit 1)

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/synth.stamp
	mkdir -p $(BUILD)/logs
	$(SYNTH_TOOL) tools/synth.tcl $(BUILD) $(SDC_FILE) $(RTL_FILES) \
	  > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/logs/1_synth.log

# Equivalence of the placed netlist with the RTL. The checker refuses paths
# through links and inputs in its own folder, so the job runs in the real
# folder with its inputs one level below. Scan is held off and the scan
# outputs, which the RTL ties low, are taken off both sides.
EQ_DIR = $(realpath $(BUILD))/eqcheck

equivalence: $(BUILD)/3_place.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --all-boxes --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/strip_ports.py scan_out < $(BUILD)/3_place.v > $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/1_stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [core_clk, req_clk, obj_clk, sclk, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: 8" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml

comma := ,
space := $(empty) $(empty)

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(EQUIVALENCE_TOOL) --version
	@$(SIM_TOOL) --version

.PHONY: equivalence tool-versions

# Constraints that match nothing, as the timer tells them while it reads
# each mode's SDC
ci-flow-log: $(MODE_CHECKS)
	@! grep -E 'STA-[0-9]+\] .* not found|STA-047[13]' $(BUILD)/logs/3_place.log $(BUILD)/logs/3_check_*.log

.PHONY: ci-flow-log

include tools/mutant_proofs.mk
