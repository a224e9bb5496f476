# Formal proofs of the surviving mutants with SymbiYosys
# Each mutant is a patched copy of the RTL whose modules of the unit get the
# suffix _mutant, so that a miter under tests/mutants/formal/ holds it beside
# the reference RTL.

FORMAL_DIR = $(or $(realpath build),$(CURDIR)/build)/mutant_formal
SBY ?= sby

# Units: sby file, files and modules renamed in the mutant copy
OBJ_FIFO_FORMAL_SBY := tests/mutants/formal/obj_fifo.sby
OBJ_FIFO_FORMAL_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sram_2p_256x32.sv rtl/obj_fifo.sv \
  tests/mutants/obj_fifo_unit.sv
OBJ_FIFO_FORMAL_MODULES := obj_fifo_unit obj_fifo sync_2ff reset_sync sram_2p_256x32

# Proofs that must pass, and the trial that must fail, with their unit and task
FORMAL_PROOFS := m06_rd_active_free
FORMAL_TRIAL := m97_framing_gray

m06_rd_active_free_FORMAL := OBJ_FIFO_FORMAL
m06_rd_active_free_TASK := induction
m97_framing_gray_FORMAL := OBJ_FIFO_FORMAL
m97_framing_gray_TASK := pdr

formal_empty :=
formal_space := $(formal_empty) $(formal_empty)

# One run: mutant name. The job's status word (PASS, FAIL, UNKNOWN, ERROR)
# is left in the file status.
define mutant_formal
$(FORMAL_DIR)/$(1)/status: tests/mutants/$(1).patch $($($(1)_FORMAL)_FILES) $($($(1)_FORMAL)_SBY) \
  $(wildcard tests/mutants/formal/*.sv) FORCE
	rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)/copy $(FORMAL_DIR)/$(1)/mutant
	cp -r rtl tests $(FORMAL_DIR)/$(1)/copy/
	patch -s -p1 -d $(FORMAL_DIR)/$(1)/copy < tests/mutants/$(1).patch
	for file in $($($(1)_FORMAL)_FILES); do \
	  sed -E 's/\b($(subst $(formal_space),|,$($($(1)_FORMAL)_MODULES)))\b/\1_mutant/g' \
	    $(FORMAL_DIR)/$(1)/copy/$$$$file > $(FORMAL_DIR)/$(1)/mutant/$$$$(basename $$$$file); done
	MUTANT_COPY=$(FORMAL_DIR)/$(1)/mutant $(SBY) -f -d $(FORMAL_DIR)/$(1)/job \
	  $($($(1)_FORMAL)_SBY) $($(1)_TASK) > $(FORMAL_DIR)/$(1)/sby.log 2>&1 || true
	grep -h 'summary\|DONE' $(FORMAL_DIR)/$(1)/sby.log | sed 's/^.*\] //'
	(cut -d' ' -f1 $(FORMAL_DIR)/$(1)/job/status 2>/dev/null || echo ERROR) > $$@
endef

$(foreach mutant,$(FORMAL_PROOFS) $(FORMAL_TRIAL),$(eval $(call mutant_formal,$(mutant))))

# Each proof has to pass
mutant-formal: $(foreach mutant,$(FORMAL_PROOFS),$(FORMAL_DIR)/$(mutant)/status)
	@failed=0; for mutant in $(FORMAL_PROOFS); do \
	  status=$$(cat $(FORMAL_DIR)/$$mutant/status); echo "$$mutant: $$status"; \
	  [ "$$status" = PASS ] || failed=1; done; exit $$failed

# Passes only when the visible mutant fails at an output of its unit
mutant-formal-trial: $(foreach mutant,$(FORMAL_TRIAL),$(FORMAL_DIR)/$(mutant)/status)
	@failed=0; for mutant in $(FORMAL_TRIAL); do \
	  status=$$(cat $(FORMAL_DIR)/$$mutant/status); echo "$$mutant: $$status"; \
	  [ "$$status" = FAIL ] && grep -q 'failed assertion .*outputs_equal' $(FORMAL_DIR)/$$mutant/sby.log \
	  || failed=1; done; exit $$failed

.PHONY: mutant-formal mutant-formal-trial
