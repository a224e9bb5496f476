# Mutant 15 of padma_rrc64-power beside release 3.0 at the pins, through
# resets that come while obj_clk is stopped in the object FIFO's reset
# handshake. spi_miso differs in the cycle stamps, so the check passes only
# if some trial differs and every differing trial had stage2 set at the stop.

M15_OUT = $(or $(realpath build),$(CURDIR)/build)/power_mutant15
M15_DIR := tests/power/mutants/pins
M15_BENCH := $(M15_DIR)/m15_pins_tb.sv
M15_PATCHES ?= $(POWER_MUTANT_DIR)/m15_sync_stage2.patch
M15_TIMEOUT ?= 3600

# One run per reset that starts the handshake: name and plusargs
M15_RUNS ?= pin:+prime=pin,+stop_first=2,+stop_last=6 core:+prime=core,+stop_first=0,+stop_last=6 \
  obj:+prime=obj,+stop_first=0,+stop_last=2

# One comparison: folder, patches over release 3.0's RTL, runs. It leaves
# the verdict in the file verdict: DIFFER, EQUAL or FAIL, where a run that
# times out, exits badly or prints no verdict is FAIL.
define power_mutant15_pair
	$(if $(value side_sim_run),,$(error power-mutant15: no simulator command, tools/tools.mk must define side_sim_run))
	rm -rf $(1) && mkdir -p $(1)/source
	cp -r $(GATING_SOURCE)/rtl $(1)/source/
	$(foreach patch,$(2),patch -s -p1 -d $(1)/source < $(patch) && ) true
	python3 $(SIDE_DIR)/rename_modules.py --suffix _r30 --out $(1)/release30 --list $(1)/release30.f \
	  $(POWER_RTL_FILES)
	added=$$(cd $(1)/source/rtl && for file in *.sv; do \
	  case " $(notdir $(POWER_RTL_FILES)) " in *" $$file "*) ;; *) echo $(1)/source/rtl/$$file ;; esac; done); \
	python3 $(SIDE_DIR)/rename_modules.py --suffix _m15 --out $(1)/mutant15 --list $(1)/mutant15.f \
	  $$added $(patsubst $(GATING_SOURCE)/rtl/%,$(1)/source/rtl/%,$(POWER_RTL_FILES))
	printf '%s\n' $(abspath $(KIT_MODELS)) > $(1)/files.f
	cat $(1)/release30.f $(1)/mutant15.f >> $(1)/files.f
	printf '%s\n' $(abspath $(M15_BENCH)) >> $(1)/files.f
	@verdict=EQUAL; for run in $(3); do \
	  name=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); \
	  start=$$(date +%s); \
	  timeout $(M15_TIMEOUT) $(call side_sim_run,$(1)/files.f,m15_pins_tb) $$plusargs > $(1)/$$name.log 2>&1; \
	  status=$$?; \
	  result=$$(sed -n 's/^PAIR \(EQUAL\|DIFFER\|FAIL\).*/\1/p' $(1)/$$name.log | tail -1); \
	  [ $$status -eq 0 ] || result=FAIL; \
	  grep -h '^PAIR SUMMARY' $(1)/$$name.log | sed "s/^PAIR SUMMARY/$$name:/"; \
	  grep -h '^PAIR MISMATCH' $(1)/$$name.log | head -2; \
	  echo "$$name: $$(grep -h '^PAIR \(EQUAL\|DIFFER\|FAIL\)' $(1)/$$name.log || echo no verdict), exit $$status, $$(( $$(date +%s) - start )) s"; \
	  case $$result in FAIL|"") verdict=FAIL ;; DIFFER) [ $$verdict = FAIL ] || verdict=DIFFER ;; esac; \
	done; echo $$verdict > $(1)/verdict
endef

power-mutant15: SIDE_SIM_THREADS := 1
power-mutant15: gating-source
	$(call power_mutant15_pair,$(M15_OUT)/m15,$(M15_PATCHES),$(M15_RUNS))
	@verdict=$$(cat $(M15_OUT)/m15/verdict); \
	if [ $$verdict = DIFFER ]; then echo "power-mutant15: mutant 15 differs at the pins, and only after a stale stage2"; \
	else echo "power-mutant15: $$verdict, where mutant 15 must differ at the pins"; exit 1; fi

# The check on two wrong inputs, with the pin sweep only: mutant 15 with
# DROPPED_WORDS left out of the reset must give FAIL, and release 3.0 against
# itself EQUAL. Either verdict fails power-mutant15.
M15_TRIAL_RUNS := pin:+prime=pin,+second=pin,+stop_last=5

power-mutant15-trial: SIDE_SIM_THREADS := 1
power-mutant15-trial: gating-source
	$(call power_mutant15_pair,$(M15_OUT)/trial_dropped,$(M15_PATCHES) $(M15_DIR)/trial_dropped_free.patch,$(M15_TRIAL_RUNS))
	$(call power_mutant15_pair,$(M15_OUT)/trial_equal,,$(M15_TRIAL_RUNS))
	@dropped=$$(cat $(M15_OUT)/trial_dropped/verdict); equal=$$(cat $(M15_OUT)/trial_equal/verdict); \
	echo "trial: DROPPED_WORDS out of the reset gives $$dropped, release 3.0 against itself gives $$equal"; \
	[ $$dropped = FAIL ] && [ $$equal = EQUAL ] || { echo "power-mutant15-trial: the check passed a wrong input"; exit 1; }; \
	echo "power-mutant15-trial: the check fails both wrong inputs, as it must"

.PHONY: power-mutant15 power-mutant15-trial

# Extra bench: the cycle stamps after rst_n must not depend on where obj_clk
# stopped before it. It must pass on releases 3.0 and 2.1 and fail on
# mutant 15 with its own errors, not by the watchdog.
M15_EXTRA_BENCH := tests/power/extra_bench/reset_history_tb.sv
M15_BENCH_OUT = $(M15_OUT)/bench

power-mutant15-bench: SIDE_SIM_THREADS := 1
power-mutant15-bench: gating-source derivative-source
	$(if $(value side_sim_run),,$(error power-mutant15-bench: no simulator command, tools/tools.mk must define side_sim_run))
	rm -rf $(M15_BENCH_OUT) && mkdir -p $(M15_BENCH_OUT)/source
	cp -r $(GATING_SOURCE)/rtl $(M15_BENCH_OUT)/source/
	$(foreach patch,$(M15_PATCHES),patch -s -p1 -d $(M15_BENCH_OUT)/source < $(patch) && ) true
	printf '%s\n' $(abspath $(KIT_MODELS) $(POWER_RTL_FILES) $(M15_EXTRA_BENCH)) > $(M15_BENCH_OUT)/release30.f
	printf '%s\n' $(abspath $(KIT_MODELS) $(SIDE_OLD_RTL) $(M15_EXTRA_BENCH)) > $(M15_BENCH_OUT)/release21.f
	printf '%s\n' $(abspath $(KIT_MODELS)) $(M15_BENCH_OUT)/source/rtl/sync_2ff_stage2_free.sv \
	  $(patsubst $(GATING_SOURCE)/rtl/%,$(M15_BENCH_OUT)/source/rtl/%,$(POWER_RTL_FILES)) \
	  $(abspath $(M15_EXTRA_BENCH)) > $(M15_BENCH_OUT)/mutant15.f
	@failed=0; for level in release30 release21 mutant15; do \
	  timeout 120 $(call side_sim_run,$(M15_BENCH_OUT)/$$level.f,reset_history_tb) > $(M15_BENCH_OUT)/$$level.log 2>&1; \
	  status=$$?; verdict=$$(grep -h '^BENCH \(PASS\|FAIL\)' $(M15_BENCH_OUT)/$$level.log | tail -1); \
	  echo "$$level: $${verdict:-no verdict}, exit $$status"; \
	  if [ $$level = mutant15 ]; then \
	    echo "$$verdict" | grep -Eq '^BENCH FAIL \([0-9]+ errors\)' && grep -h 'ERROR' $(M15_BENCH_OUT)/$$level.log | head -2 \
	      || { echo "power-mutant15-bench: mutant 15 was not caught"; failed=1; }; \
	  else \
	    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "power-mutant15-bench: releases 3.0 and 2.1 pass and mutant 15 fails, as they must"; \
	exit $$failed

.PHONY: power-mutant15-bench
