# The 48-link chip's sources: a copy of rtl/, model/, tb/ and tests/ with the
# CRC start value of eco/crc/ and the fixes of fixes/ over it, in its build
# folder. The files of rtl/ stay as release 1.0 froze them.

LINE48_STAMPS := build/$(DESIGN)/stamps
LINE48_COPIED := rtl model tb tests

line48-source: $(LINE48_SOURCE)/applied

$(LINE48_STAMPS)/source.stamp: FORCE
	@python3 scripts/stamp.py $@ $(LINE48_PATCHES) \
	  $(shell find $(LINE48_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(LINE48_SOURCE)/applied: $(LINE48_STAMPS)/source.stamp
	rm -rf $(LINE48_SOURCE) && mkdir -p $(LINE48_SOURCE)
	cp -r $(LINE48_COPIED) $(LINE48_SOURCE)/
	find $(LINE48_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(LINE48_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(LINE48_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(LINE48_RTL_FILES) $(LINE48_SOURCE)/tb/padma_rrc_tb.sv: $(LINE48_SOURCE)/applied

.PHONY: line48-source
