# Every rebuilt GDS against its committed digest (digests/release-N.tsv, a
# shape count, area and hash of the sorted shapes per layer and datatype,
# written by 'make gds-digest-write-N' from the release's signed-off GDS)
DIGEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
DIGEST_THREADS := 4
DIGEST_RELEASES := 1.4 2.4 3.2
DIGEST_RUN ?= 043
digest_gds_1.4 := build/$(DESIGN)/6_final.gds
digest_gds_2.4 := build/$(DESIGN)64/6_final.gds
digest_gds_3.2 := build/$(DESIGN)64_power/6_final.gds

$(addprefix gds-digest-,$(DIGEST_RELEASES)): gds-digest-%:
	$(DIGEST_PYTHON) scripts/gds_digest.py --threads $(DIGEST_THREADS) check $(digest_gds_$*) digests/release-$*.tsv

$(addprefix gds-digest-write-,$(DIGEST_RELEASES)): gds-digest-write-%:
	$(DIGEST_PYTHON) scripts/gds_digest.py --threads $(DIGEST_THREADS) write $(digest_gds_$*) digests/release-$*.tsv \
	  --title "Release $* GDS ($(digest_gds_$*)), from run $(DIGEST_RUN)"

.PHONY: $(addprefix gds-digest-,$(DIGEST_RELEASES)) $(addprefix gds-digest-write-,$(DIGEST_RELEASES))
