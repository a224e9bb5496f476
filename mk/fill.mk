# Release 2.2: release 2.1's routed database, streamed to a GDS whose Activ
# and GatPoly filler follow the corrected pattern. Its database, netlists
# and parasitics are copies of release 2.1's. The slot ECO's make file comes
# after this one, so its folder is named here in full.

FILL_DESIGN := $(DESIGN)64_fill
FILL_LEVEL := $(DESIGN)64-fill
FILL_BUILD := build/$(FILL_DESIGN)
FILL_CONFIG := signoff/$(FILL_DESIGN).toml
FILL_FROM := build/$(DESIGN)64_slots
FILL_SEAL := build/$(DESIGN)64/6_sealring.gds
FILL_COPIED := 6_final.odb 6_final.def 6_final.v 6_final.spef 1_synth.v
FILL_GATPOLY := crossing

$(addprefix $(FILL_BUILD)/,$(FILL_COPIED)): $(FILL_BUILD)/%: $(FILL_FROM)/%
	mkdir -p $(FILL_BUILD)/logs $(FILL_BUILD)/reports
	cp $< $@

# The same merged layout and seal ring as release 2.1, and the same fill but
# for the GatPoly pattern
$(FILL_BUILD)/6_final.gds: $(FILL_FROM)/6_merged.gds $(FILL_SEAL) $(FLOW_DIR)/fill.py
	mkdir -p $(FILL_BUILD)/logs $(FILL_BUILD)/reports
	$(FILL_PYTHON) $(FLOW_DIR)/fill.py $< $@ --seal $(FILL_SEAL) \
	  --threads $(FILL_THREADS) --report $(FILL_BUILD)/reports/6_fill.rpt --fine=Metal2,Metal3 --gatpoly $(FILL_GATPOLY) \
	  > $(FILL_BUILD)/logs/6_fill.log 2>&1 || (tail -20 $(FILL_BUILD)/logs/6_fill.log; exit 1)
	cat $(FILL_BUILD)/reports/6_fill.rpt

fill-inputs: $(FILL_BUILD)/6_final.gds $(addprefix $(FILL_BUILD)/,$(FILL_COPIED))

.PHONY: fill-inputs

# Clip trials: a core clip and a fill-ring clip of release 2.1's merged
# layout, filled with each GatPoly pattern and run through the kit's DRC
# with its extra rules and without density, which means nothing on a clip
FILL_CLIPS := core:1000,500,1400,900 ring:0,1200,500,1600
FILL_CLIP_DIR := $(FILL_BUILD)/clips
FILL_CLIP_NAMES := $(foreach clip,$(FILL_CLIPS),$(firstword $(subst :, ,$(clip))))
FILL_CLIP_PATTERNS := crossing pairs
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILL_CLIP_THREADS := 3

# One clip and pattern: fill, then the kit's DRC
fill_clip_trial = $(FILL_PYTHON) $(FLOW_DIR)/fill.py $(FILL_CLIP_DIR)/$(1).gds $(FILL_CLIP_DIR)/$(1).$(2).gds \
	  --threads $(FILL_CLIP_THREADS) --fine=Metal2,Metal3 --gatpoly $(2) --report $(FILL_CLIP_DIR)/$(1).$(2).fill.rpt \
	  > $(FILL_CLIP_DIR)/$(1).$(2).fill.log 2>&1 \
	  && $(FILL_PYTHON) $(KIT_DRC) --path $(FILL_CLIP_DIR)/$(1).$(2).gds --topcell $(DESIGN) \
	  --run_dir $(FILL_CLIP_DIR)/$(1).$(2).drc --mp $(FILL_CLIP_THREADS) --no_density > $(FILL_CLIP_DIR)/$(1).$(2).drc.log 2>&1

# The kit's extra rules run on one core, so the four trials run side by side.
# A clip's cut shapes and the pad cells break rules at any fill, and the
# kit's script then ends with 1 and "Violations were detected", so the
# trials compare the two patterns rule by rule.
fill-clips: $(FILL_FROM)/6_merged.gds $(FILL_SEAL) $(FLOW_DIR)/fill.py
	rm -rf $(FILL_CLIP_DIR) && mkdir -p $(FILL_CLIP_DIR)
	for clip in $(FILL_CLIPS); do \
	  $(FILL_PYTHON) scripts/fill_clip.py $(FILL_FROM)/6_merged.gds $(FILL_SEAL) $(FILL_CLIP_DIR)/$${clip%%:*}.gds \
	    --box $${clip#*:} || exit 1; \
	done
	$(foreach clip,$(FILL_CLIP_NAMES),$(foreach pattern,$(FILL_CLIP_PATTERNS),\
	  ( $(call fill_clip_trial,$(clip),$(pattern)); echo $$? > $(FILL_CLIP_DIR)/$(clip).$(pattern).status ) &)) \
	wait
	test $$(ls $(FILL_CLIP_DIR)/*.status | wc -l) -eq $(words $(foreach clip,$(FILL_CLIP_NAMES),$(FILL_CLIP_PATTERNS)))
	for status in $(FILL_CLIP_DIR)/*.status; do \
	  log=$${status%.status}.drc.log; \
	  case $$(cat $$status) in \
	    0) ;; \
	    1) grep -q 'Violations were detected' $$log || { echo "fill-clips: $$log: the DRC run stopped"; exit 1; } ;; \
	    *) echo "fill-clips: $$status: the trial stopped"; exit 1 ;; \
	  esac; \
	done
	cat $(FILL_CLIP_DIR)/*.fill.rpt
	python3 scripts/drc_counts.py $(foreach clip,$(FILL_CLIP_NAMES),$(foreach pattern,$(FILL_CLIP_PATTERNS),\
	  $(clip).$(pattern)=$(FILL_CLIP_DIR)/$(clip).$(pattern).drc)) | tee $(FILL_CLIP_DIR)/clips.rpt

.PHONY: fill-clips

# The release's check recipes on the level's folder, never remaking its
# files there
FILL_ON_FOLDER = $(MAKE) --no-print-directory BUILD=$(FILL_BUILD) RTL_FILES="$(SLOTS_RTL_FILES)" \
  FLOW_DERIVATIVE=$(DERIVATIVE_SETUP) FLOW_DERIVATIVE_FILES="$(DERIVATIVE_FLOW_FILES)" \
  SIGNOFF_LEVEL=$(FILL_LEVEL) SIGNOFF_CONFIG=$(FILL_CONFIG) \
  $(foreach file,$(FILL_COPIED) 6_final.gds,-o $(FILL_BUILD)/$(file))

# Comparison with release 2.1, in place of the frozen check: the database,
# netlists and parasitics byte for byte, and the GDS layer and datatype by
# layer and datatype, where only the Activ (1/22) and GatPoly (5/22) filler
# may differ and the GatPoly filler must
FILL_MAY_DIFFER := 1/22,5/22
FILL_MUST_DIFFER := 5/22
DIGEST_THREADS := 4
fill_gds_compare = $(FILL_PYTHON) scripts/gds_digest.py --threads $(DIGEST_THREADS) compare $(1) $(2) \
  --may-differ $(FILL_MAY_DIFFER) --must-differ $(FILL_MUST_DIFFER)

fill-compare: fill-inputs $(FILL_FROM)/6_final.gds
	for file in $(FILL_COPIED); do \
	  cmp $(FILL_FROM)/$$file $(FILL_BUILD)/$$file || exit 1; \
	  echo "fill-compare: $$file equals release 2.1's byte for byte"; \
	done
	$(call fill_gds_compare,$(FILL_FROM)/6_final.gds,$(FILL_BUILD)/6_final.gds) > $(FILL_BUILD)/reports/6_fill.compare.rpt; \
	  status=$$?; cat $(FILL_BUILD)/reports/6_fill.compare.rpt; exit $$status

# The comparison must fail on a copy of the release 2.2 GDS with one Metal3
# shape moved by 0.1 um
FILL_TRIAL_GDS := $(FILL_BUILD)/trial/metal3_moved.gds

fill-compare-trial: $(FILL_BUILD)/6_final.gds $(FILL_FROM)/6_final.gds
	mkdir -p $(dir $(FILL_TRIAL_GDS))
	$(FILL_PYTHON) scripts/gds_move_shape.py $(FILL_BUILD)/6_final.gds $(FILL_TRIAL_GDS) --layer 30/0 --dx 0.1
	$(call fill_gds_compare,$(FILL_FROM)/6_final.gds,$(FILL_TRIAL_GDS)) > $(FILL_BUILD)/reports/6_fill.trial.rpt; \
	  status=$$?; cat $(FILL_BUILD)/reports/6_fill.trial.rpt; \
	  if [ $$status -eq 1 ] && grep -q '^gds_digest: layer 30/0: DIFFERS' $(FILL_BUILD)/reports/6_fill.trial.rpt; then \
	    echo "fill-compare-trial: the comparison fails on the moved Metal3 shape, as it must"; \
	  else \
	    echo "fill-compare-trial: FAIL: the comparison did not fail on layer 30/0 (exit $$status)"; exit 1; \
	  fi

# Every rebuilt GDS of releases 1.0 to 2.2 against its committed digest
DIGEST_RELEASES := 1.0 1.1 2.0 2.1 2.2
digest_gds_1.0 := build/$(DESIGN)/6_final.gds
digest_gds_1.1 := build/$(DESIGN)_crc/6_final.gds
digest_gds_2.0 := build/$(DESIGN)64/6_final.gds
digest_gds_2.1 := build/$(DESIGN)64_slots/6_final.gds
digest_gds_2.2 := $(FILL_BUILD)/6_final.gds

$(addprefix gds-digest-,$(DIGEST_RELEASES)): gds-digest-%:
	$(FILL_PYTHON) scripts/gds_digest.py --threads $(DIGEST_THREADS) check $(digest_gds_$*) digests/release-$*.tsv

# Sign-off of the level and the project's own checks, the short ones first.
# The database is release 2.1's, whose own checks run on its folder.
FILL_SIGNOFF_CHECKS := fill-compare fill-compare-trial $(addprefix gds-digest-,$(DIGEST_RELEASES)) fill-signoff-run

fill-signoff-run: fill-inputs
	signoff run $(FILL_CONFIG) --out build/signoff/$(FILL_LEVEL) $(SIGNOFF_ARGS)

.PHONY: fill-compare fill-compare-trial fill-signoff-run $(addprefix gds-digest-,$(DIGEST_RELEASES))

# Close-up of the front-end fill of releases 2.1 and 2.2 in the fill ring,
# west of the core, for the README
FILL_PICTURE_BOX := 330,1400,360,1430

fill-doc-picture: $(FILL_FROM)/6_final.gds $(FILL_BUILD)/6_final.gds $(FLOW_DIR)/picture_fill.py
	QT_QPA_PLATFORM=offscreen $(FILL_PYTHON) $(FLOW_DIR)/picture_fill.py doc/fill-2.2.png \
	  --gds 2.1=$(FILL_FROM)/6_final.gds --gds 2.2=$(FILL_BUILD)/6_final.gds --box $(FILL_PICTURE_BOX)

.PHONY: fill-doc-picture
