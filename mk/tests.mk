# Project simulations: clock controllers, scan shift and reset to known values

TESTS_OUT ?= build/tests
TESTS_RTL ?= $(RTL_FILES)
SCAN_NETLIST ?= $(BUILD)/3_place.v

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach memory,1P_256x48 2P_256x32 2P_512x32 2P_512x16,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_$(memory)_c2_bm_bist.v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Runs one bench: name, files, top, pass word. A run passes only with a clean
# exit and the bench's own pass line, because a bench that prints a failure
# can still exit cleanly.
define run_test
	$(if $(value sim_run),,$(error $(1): no simulator command, tools/tools.mk must define sim_run))
	mkdir -p $(TESTS_OUT)
	printf '%s\n' $(2) > $(TESTS_OUT)/$(1).f
	$(call sim_run,$(TESTS_OUT)/$(1).f,$(3)) > $(TESTS_OUT)/$(1).log 2>&1 \
	  || { grep -E 'ERROR|error' $(TESTS_OUT)/$(1).log | head -20; echo "$(1): simulation failed"; exit 1; }
	grep -E '^$(4) PASS' $(TESTS_OUT)/$(1).log \
	  || { grep -E '^$(4) FAIL' $(TESTS_OUT)/$(1).log; echo "$(1): no pass line in $(TESTS_OUT)/$(1).log"; exit 1; }
endef

occ-sim: $(TESTS_RTL)
	$(call run_test,occ,$(KIT_MODELS) $(TESTS_RTL) tests/occ_tb.sv,occ_tb,OCC)

reset-x: $(TESTS_RTL)
	$(call run_test,reset_x,$(KIT_MODELS) $(TESTS_RTL) tests/reset_x_tb.sv,reset_x_tb,RESET-X)

# Chain lengths come from the netlist itself
scan-sim: $(SCAN_NETLIST)
	mkdir -p $(TESTS_OUT)
	python3 tests/scan_chains.py $(SCAN_NETLIST) $(TESTS_OUT)/scan_chains_pkg.sv
	$(call run_test,scan_shift,$(KIT_MODELS) $(SCAN_NETLIST) $(TESTS_OUT)/scan_chains_pkg.sv tests/scan_shift_tb.sv,scan_shift_tb,SCAN)

.PHONY: occ-sim reset-x scan-sim
