# Standard-cell power of release 3.0 at placement and after the clock tree,
# over the workload's windows, before a route is started

POWER_STAGE ?= 3_place
STAGE_POWER_BUILD ?= $(GATING_BUILD)
STAGE_POWER_OUT ?= build/stage_power/$(notdir $(STAGE_POWER_BUILD))/$(POWER_STAGE)
STAGE_POWER_BENCH ?= $(GATING_SOURCE)/tb/padma_rrc_tb.sv
STAGE_POWER_SIM_TIMEOUT ?= 1800
STAGE_POWER_DEF = $(STAGE_POWER_BUILD)/$(POWER_STAGE).def
STAGE_POWER_FILES = $(KIT_MODELS) $(STAGE_POWER_OUT)/stage.v $(STAGE_POWER_BENCH) tests/idle_power_tb.sv
STAGE_POWER_CLOCKS = $(if $(filter 3_%,$(POWER_STAGE)),ideal,propagated)

# The DEF is not a prerequisite, so this target never starts a layout
# stage. The netlist is written from the DEF, because no stage after
# placement writes one, and the chip testbench runs its workload on it as
# the idle-power check does on the final netlist.
stage-power:
	$(if $(value sim_run),,$(error stage-power: no simulator command, tools/tools.mk must define sim_run))
	@test -f $(STAGE_POWER_DEF) || { echo "STAGE-POWER FAIL: no $(STAGE_POWER_DEF)"; exit 1; }
	rm -rf $(STAGE_POWER_OUT) && mkdir -p $(STAGE_POWER_OUT)
	STAGE_DEF=$(STAGE_POWER_DEF) STAGE_NETLIST=$(STAGE_POWER_OUT)/stage.v $(POWER_TIMER) scripts/stage_netlist.tcl \
	  > $(STAGE_POWER_OUT)/netlist.log 2>&1 || { tail -20 $(STAGE_POWER_OUT)/netlist.log; exit 1; }
	printf '%s\n' $(STAGE_POWER_FILES) > $(STAGE_POWER_OUT)/files.f
	timeout $(STAGE_POWER_SIM_TIMEOUT) $(call sim_run,$(STAGE_POWER_OUT)/files.f,idle_power_tb) \
	  +vcd=$(STAGE_POWER_OUT)/activity.vcd > $(STAGE_POWER_OUT)/sim.log 2>&1; echo $$? > $(STAGE_POWER_OUT)/sim.status
	python3 scripts/stage_power.py --def $(STAGE_POWER_DEF) --netlist $(STAGE_POWER_OUT)/stage.v \
	  --log $(STAGE_POWER_OUT)/sim.log --status $(STAGE_POWER_OUT)/sim.status --vcd $(STAGE_POWER_OUT)/activity.vcd \
	  --out $(STAGE_POWER_OUT) --timer '$(POWER_TIMER)' --clocks $(STAGE_POWER_CLOCKS) --label $(POWER_STAGE)
	rm -f $(STAGE_POWER_OUT)/*.vcd

place-power:
	$(MAKE) --no-print-directory stage-power POWER_STAGE=3_place

cts-power:
	$(MAKE) --no-print-directory stage-power POWER_STAGE=4_cts

.PHONY: stage-power place-power cts-power
