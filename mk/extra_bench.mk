# Extra bench of the request path on the three lines' RTL: the packet FIFO
# filled with req_clk running (over every link, or over alternating link
# sets) and stopped, req_throttle after rst_n, and one ignored update from a
# bank pair (48 links only). extra-bench-trial runs the same cases on copies
# with the fixes of fixes/ taken out again, where every case must fail.

EXTRA_BENCH_OUT ?= $(or $(realpath build),$(CURDIR)/build)/extra_bench
EXTRA_BENCH_DIR := tests/extra_bench
EXTRA_BENCH := $(EXTRA_BENCH_DIR)/request_flow_tb.sv
EXTRA_BENCH_TIMEOUT ?= 300
EXTRA_BENCH_FIXES_REVERSED = $(shell printf '%s\n' $(FIX_PATCHES) | sort -r)

# The folders that hold each line's rtl/. mk/gating.mk is read after this
# file, so the folders of the 64-link lines are named here.
EXTRA_BENCH_SOURCE_48 := $(or $(LINE48_SOURCE),.)
EXTRA_BENCH_SOURCE_64 := build/$(DESIGN)64/src
EXTRA_BENCH_SOURCE_power := build/$(DESIGN)64_power/src

extra_bench_json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

EXTRA_BENCH_RTL_48 = $(RTL_FILES)
EXTRA_BENCH_RTL_64 = $(call extra_bench_json_files,derivative/design.json)
EXTRA_BENCH_RTL_power = $(call extra_bench_json_files,power/design.json)

EXTRA_BENCH_CASES_48 := full_packet_fifo full_packet_fifo_mixed full_packet_fifo_stopped throttle_after_reset \
  ignored_link_pair
EXTRA_BENCH_CASES_64 := full_packet_fifo full_packet_fifo_mixed full_packet_fifo_stopped throttle_after_reset
EXTRA_BENCH_CASES_power := $(EXTRA_BENCH_CASES_64)

# With 64 links and every event naming every link, the list entry that the
# overflow overwrites names the same link as the new packet, so with req_clk
# running full_packet_fifo shows nothing at the pins there and fails only by
# the scoreboard's assertion list_never_overflows, which the trial counts as
# a failed run. full_packet_fifo_mixed alternates events over 64 and 38
# links, so the overwritten entry names another link and a credit is lost.
EXTRA_BENCH_TRIAL_CASES_48 := $(EXTRA_BENCH_CASES_48)
EXTRA_BENCH_TRIAL_CASES_64 := $(EXTRA_BENCH_CASES_64)
EXTRA_BENCH_TRIAL_CASES_power := $(EXTRA_BENCH_CASES_64)
EXTRA_BENCH_ASSERTION := list_never_overflows

# Runs cases of one line: folder, line, RTL files, cases, expected verdict
# (PASS, or FAIL for a failure with the bench's own errors or with the
# list assertion firing and a failed exit). Each run adds
# a row to the folder's file results, and a row that starts with "bad" fails
# the target. A run that times out or prints no verdict is bad either way.
define extra_bench_runs
	$(if $(value side_sim_run),,$(error extra-bench: no simulator command, tools/tools.mk must define side_sim_run))
	mkdir -p $(1)
	printf '%s\n' $(abspath $(KIT_MODELS) $(3) $(EXTRA_BENCH)) > $(1)/files.f
	@for test in $(4); do \
	  start=$$(date +%s); \
	  timeout $(EXTRA_BENCH_TIMEOUT) $(call side_sim_run,$(1)/files.f,request_flow_tb) +test=$$test > $(1)/$$test.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -h '^BENCH \(PASS\|FAIL\)' $(1)/$$test.log | tail -1); \
	  error=$$(grep -h '^\[[0-9]* ps\] ERROR' $(1)/$$test.log | head -1); \
	  case $(5) in \
	    PASS) { [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; } && result=good || result=bad ;; \
	    *) { { echo "$$verdict" | grep -Eq '^BENCH FAIL \([0-9]+ errors\)$$' && [ -n "$$error" ]; } \
	         || { [ $$status -ne 0 ] && grep -q '$(EXTRA_BENCH_ASSERTION)' $(1)/$$test.log; }; } \
	         && result=good || result=bad ;; \
	  esac; \
	  row="$$result $(2) $$test: $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  echo "$$row" | tee -a $(1)/../results; \
	  if [ $(5) = PASS ]; then \
	    if [ $$result = bad ]; then grep -h 'ERROR' $(1)/$$test.log | head -3; fi; \
	  elif [ -n "$$error" ]; then echo "  $$error"; fi; \
	done
endef

# Summary of a results file: target, what the runs must show
define extra_bench_summary
	@total=$$(grep -c . $(EXTRA_BENCH_OUT)/$(1)/results); bad=$$(grep -c '^bad' $(EXTRA_BENCH_OUT)/$(1)/results); \
	if [ $$total -gt 0 ] && [ $$bad -eq 0 ]; then echo "$(1): all $$total runs $(2)"; \
	else echo "$(1): FAIL, $$bad of $$total runs did not $(2)"; exit 1; fi
endef

extra-bench: SIDE_SIM_THREADS := 1
extra-bench: $(RTL_FILES) $(EXTRA_BENCH_SOURCE_64)/applied $(EXTRA_BENCH_SOURCE_power)/applied
	rm -rf $(EXTRA_BENCH_OUT)/extra-bench && mkdir -p $(EXTRA_BENCH_OUT)/extra-bench
	touch $(EXTRA_BENCH_OUT)/extra-bench/results
	$(foreach line,48 64 power,$(call extra_bench_runs,$(EXTRA_BENCH_OUT)/extra-bench/$(line),$(line), \
	  $(EXTRA_BENCH_RTL_$(line)),$(EXTRA_BENCH_CASES_$(line)),PASS)$(newline))
	$(call extra_bench_summary,extra-bench,pass)

# The trial also runs ignored_link_pair on the 64-link RTL as it is, where
# it must refuse to run.
extra-bench-trial: SIDE_SIM_THREADS := 1
extra-bench-trial: $(RTL_FILES) $(EXTRA_BENCH_SOURCE_64)/applied $(EXTRA_BENCH_SOURCE_power)/applied
	rm -rf $(EXTRA_BENCH_OUT)/extra-bench-trial && mkdir -p $(EXTRA_BENCH_OUT)/extra-bench-trial
	touch $(EXTRA_BENCH_OUT)/extra-bench-trial/results
	$(foreach line,48 64 power, \
	  mkdir -p $(EXTRA_BENCH_OUT)/extra-bench-trial/$(line)/copy$(newline) \
	  cp -r $(EXTRA_BENCH_SOURCE_$(line))/rtl $(EXTRA_BENCH_OUT)/extra-bench-trial/$(line)/copy/$(newline) \
	  @for patch in $(EXTRA_BENCH_FIXES_REVERSED); do \
	    patch -s -R -p1 -d $(EXTRA_BENCH_OUT)/extra-bench-trial/$(line)/copy < $$patch \
	      || { echo "extra-bench-trial: FAIL, $$patch does not come out"; exit 1; }; \
	  done$(newline) \
	  $(call extra_bench_runs,$(EXTRA_BENCH_OUT)/extra-bench-trial/$(line),$(line), \
	    $(addprefix $(EXTRA_BENCH_OUT)/extra-bench-trial/$(line)/copy/rtl/,$(notdir $(EXTRA_BENCH_RTL_$(line)))), \
	    $(EXTRA_BENCH_TRIAL_CASES_$(line)),FAIL)$(newline))
	$(call extra_bench_runs,$(EXTRA_BENCH_OUT)/extra-bench-trial/64-as-is,64,$(EXTRA_BENCH_RTL_64),ignored_link_pair,FAIL)
	@grep -q 'not applicable' $(EXTRA_BENCH_OUT)/extra-bench-trial/64-as-is/ignored_link_pair.log \
	  || { echo "bad 64 ignored_link_pair: ran on 64 links" >> $(EXTRA_BENCH_OUT)/extra-bench-trial/results; \
	       echo "ignored_link_pair did not refuse the 64-link RTL"; }
	$(call extra_bench_summary,extra-bench-trial,fail)

define newline


endef

.PHONY: extra-bench extra-bench-trial
