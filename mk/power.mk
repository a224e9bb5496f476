# Idle against sustained standard-cell power on the routed netlist

POWER_FINAL ?= $(BUILD)
POWER_OUT ?= build/power
POWER_SIM_TIMEOUT ?= 1800
POWER_BENCH ?= $(LINE48_SOURCE)/tb/padma_rrc_tb.sv
POWER_FILES = $(KIT_MODELS) $(POWER_FINAL)/6_final.v $(POWER_BENCH) tests/idle_power_tb.sv
POWER_THREADS ?= 3
POWER_TIMER ?= $(OPENROAD) -no_init -no_splash -threads $(POWER_THREADS) -exit

# The chip testbench runs its workload on the final netlist, and the dump
# covers its sustained and idle windows. The simulator's exit status goes to
# the script, which fails on anything but a clean exit with the bench's pass line.
# Power is read in OpenROAD's timer, because the layout tool's own power report
# counts only half of a flip-flop's clock-pin internal power (run 027).
idle-power: $(POWER_FINAL)/6_final.v
	$(if $(value sim_run),,$(error idle-power: no simulator command, tools/tools.mk must define sim_run))
	rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	printf '%s\n' $(POWER_FILES) > $(POWER_OUT)/files.f
	timeout $(POWER_SIM_TIMEOUT) $(call sim_run,$(POWER_OUT)/files.f,idle_power_tb) +vcd=$(POWER_OUT)/activity.vcd \
	  > $(POWER_OUT)/sim.log 2>&1; echo $$? > $(POWER_OUT)/sim.status
	python3 scripts/idle_power.py --log $(POWER_OUT)/sim.log --status $(POWER_OUT)/sim.status --vcd $(POWER_OUT)/activity.vcd \
	  --final $(POWER_FINAL) --out $(POWER_OUT) --timer '$(POWER_TIMER)'

.PHONY: idle-power

# Timeline of the workload run on the RTL: SPI traffic and object phases,
# which set how far the sign-off's whole-run power lies below the sustained
# window's
workload-timeline: $(LINE48_SOURCE)/applied
	$(call run_test,workload_timeline,$(KIT_MODELS) $(RTL_FILES) $(LINE48_SOURCE)/tb/padma_rrc_tb.sv tests/workload_timeline_tb.sv,workload_timeline_tb +test=workload +period_ns=8.3167,BENCH)
	grep '^FIGURE' $(TESTS_OUT)/workload_timeline.log

.PHONY: workload-timeline

# Power baseline of the 64-link chip without register gates: sign-off's
# power over the workload's sustained window on its database, by part, by
# unit and for the clock tree, beside the project's own sustained figure. It
# changes no figure of the level, since the level's own run keeps the whole
# workload.
POWER_BASELINE_CONFIG := signoff/padma_rrc64_baseline_power.toml
POWER_BASELINE_OUT := build/signoff/padma_rrc64.power
POWER_BASELINE_FROM := build/$(DESIGN)64
POWER_BASELINE_OWN := build/power64/idle_power.rpt

power-baseline: derivative-gds
	signoff run $(POWER_BASELINE_CONFIG) --only power --out $(POWER_BASELINE_OUT)
	test -s $(POWER_BASELINE_OWN) || $(MAKE) --no-print-directory derivative-idle-power
	python3 scripts/power_baseline.py $(POWER_BASELINE_OUT) --netlist $(POWER_BASELINE_FROM)/6_final.v \
	  --own $(POWER_BASELINE_OWN) --label "release 2.4" > $(POWER_BASELINE_OUT)/baseline.rpt; \
	  status=$$?; cat $(POWER_BASELINE_OUT)/baseline.rpt; exit $$status

.PHONY: power-baseline
