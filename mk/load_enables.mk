# Release 2.1's registers grouped by load enable, with each group's load rate
# in the workload's sustained window, for the power baseline

LOAD_ENABLES_OUT := build/load_enables
LOAD_ENABLES_SOURCE ?= $(DERIVATIVE_SOURCE)
LOAD_ENABLES_RTL = $(addprefix $(LOAD_ENABLES_SOURCE)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LOAD_ENABLES_SIM_TIMEOUT ?= 3600
YOSYS ?= yosys

# The flat RTL keeps every enable as a net, so the simulator can dump it
$(LOAD_ENABLES_OUT)/flat.json $(LOAD_ENABLES_OUT)/flat.v &: $(LOAD_ENABLES_SOURCE)/applied scripts/load_enables.tcl
	mkdir -p $(LOAD_ENABLES_OUT)
	LOAD_ENABLES_LIBS="$(SLOW_LIBS)" LOAD_ENABLES_RTL="$(LOAD_ENABLES_RTL)" LOAD_ENABLES_OUT=$(LOAD_ENABLES_OUT) \
	  TMPDIR=/tmp $(YOSYS) -q -l $(LOAD_ENABLES_OUT)/yosys.log -c scripts/load_enables.tcl > /dev/null \
	  || (tail -20 $(LOAD_ENABLES_OUT)/yosys.log; exit 1)

$(LOAD_ENABLES_OUT)/groups.json $(LOAD_ENABLES_OUT)/load_enables_signals.sv &: $(LOAD_ENABLES_OUT)/flat.json scripts/load_enables.py
	python3 scripts/load_enables.py map --design $< --out $(LOAD_ENABLES_OUT)

# The bench reads its cases from the release's source folder, so it runs
# from the top of the work tree
LOAD_ENABLES_FILES = $(KIT_MODELS) $(LOAD_ENABLES_OUT)/flat.v $(LOAD_ENABLES_SOURCE)/tb/padma_rrc_tb.sv \
  $(LOAD_ENABLES_OUT)/load_enables_signals.sv tests/load_enables_tb.sv

$(LOAD_ENABLES_OUT)/sim.log: $(LOAD_ENABLES_OUT)/flat.v $(LOAD_ENABLES_OUT)/load_enables_signals.sv tests/load_enables_tb.sv
	$(if $(value sim_run),,$(error load-enables: no simulator command, tools/tools.mk must define sim_run))
	printf '%s\n' $(LOAD_ENABLES_FILES) > $(LOAD_ENABLES_OUT)/files.f
	timeout $(LOAD_ENABLES_SIM_TIMEOUT) $(call sim_run,$(LOAD_ENABLES_OUT)/files.f,load_enables_tb) +test=workload \
	  +vcd=$(LOAD_ENABLES_OUT)/enables.vcd > $@.part 2>&1 \
	  || { tail -20 $@.part; echo "load-enables: simulation failed, see $@.part"; exit 1; }
	mv $@.part $@

load-enables: $(LOAD_ENABLES_OUT)/sim.log $(LOAD_ENABLES_OUT)/groups.json
	python3 scripts/load_enables.py report --groups $(LOAD_ENABLES_OUT)/groups.json --log $< \
	  --vcd $(LOAD_ENABLES_OUT)/enables.vcd --out $(LOAD_ENABLES_OUT)/load_enables.rpt

.PHONY: load-enables
