# Release 3.0's standard-cell power estimated group by group before its RTL,
# from release 2.1's load rates and the clock gate's Liberty power

ESTIMATE_OUT := build/gating_estimate
ESTIMATE_SOURCE ?= $(DERIVATIVE_SOURCE)
ESTIMATE_RTL = $(addprefix $(ESTIMATE_SOURCE)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ESTIMATE_SIM_TIMEOUT ?= 3600
ESTIMATE_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ESTIMATE_BASELINE ?= build/power64
ESTIMATE_TARGET_MW ?= 35.0

# Load conditions that release 2.1 writes as arithmetic or as memories, so
# that they are not enables in the flat design: the scoreboard's per-link
# counters, its packet buffer and list of queued links, and the cone
# expander's seen maps. The workload runs on the hierarchical RTL.
ESTIMATE_PROBE_FILES = $(KIT_MODELS) $(ESTIMATE_RTL) $(ESTIMATE_SOURCE)/tb/padma_rrc_tb.sv tests/gating_probe_tb.sv

$(ESTIMATE_OUT)/probe.log: $(ESTIMATE_SOURCE)/applied tests/gating_probe_tb.sv
	$(if $(value sim_run),,$(error gating-estimate: no simulator command, tools/tools.mk must define sim_run))
	mkdir -p $(ESTIMATE_OUT)
	printf '%s\n' $(ESTIMATE_PROBE_FILES) > $(ESTIMATE_OUT)/probe.f
	timeout $(ESTIMATE_SIM_TIMEOUT) $(call sim_run,$(ESTIMATE_OUT)/probe.f,gating_probe_tb) +test=workload \
	  > $@.part 2>&1 || { tail -20 $@.part; echo "gating-estimate: probe simulation failed, see $@.part"; exit 1; }
	mv $@.part $@

gating-probe: $(ESTIMATE_OUT)/probe.log

.PHONY: gating-probe

# The estimate reads release 2.1's power from the idle-power check in
# OpenROAD's timer (make derivative-idle-power), and fails while that is missing
ESTIMATE_LOADS := build/load_enables

$(ESTIMATE_LOADS)/loads.json: $(ESTIMATE_LOADS)/sim.log $(ESTIMATE_LOADS)/groups.json scripts/load_enables.py
	$(MAKE) --no-print-directory load-enables > /dev/null

gating-estimate: $(ESTIMATE_OUT)/probe.log $(ESTIMATE_LOADS)/groups.json $(ESTIMATE_LOADS)/loads.json
	python3 scripts/gating_estimate.py --groups $(ESTIMATE_LOADS)/groups.json --loads $(ESTIMATE_LOADS)/loads.json \
	  --probe $(ESTIMATE_OUT)/probe.log --baseline $(ESTIMATE_BASELINE) --liberty $(ESTIMATE_LIBERTY) \
	  --target-mw $(ESTIMATE_TARGET_MW) --out $(ESTIMATE_OUT)

.PHONY: gating-estimate
