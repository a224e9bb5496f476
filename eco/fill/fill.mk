# Corrected front-end fill: a release's routed database, netlists and
# parasitics as they are, streamed to a GDS whose Activ and GatPoly filler
# follow the corrected pattern. Release 2.2 is release 2.1 with it, and
# release 1.2 release 1.1. The slot ECO's make file comes after this one, so
# its folder is named here in full.

FILL_COPIED := 6_final.odb 6_final.def 6_final.v 6_final.spef 1_synth.v
FILL_GATPOLY := crossing

# Release 2.2
FILL_DESIGN := $(DESIGN)64_fill
FILL_LEVEL := $(DESIGN)64-fill
FILL_BUILD := build/$(FILL_DESIGN)
FILL_CONFIG := signoff/$(FILL_DESIGN).toml
FILL_FROM := build/$(DESIGN)64_slots
FILL_SEAL := build/$(DESIGN)64/6_sealring.gds
FILL_ARGS_OF_LEVEL := --fine=Metal2,Metal3
FILL_RELEASE := 2.2
FILL_FROM_RELEASE := 2.1

# Release 1.2
FILL48_DESIGN := $(DESIGN)_fill
FILL48_LEVEL := $(DESIGN)-fill
FILL48_BUILD := build/$(FILL48_DESIGN)
FILL48_CONFIG := signoff/$(FILL48_DESIGN).toml
FILL48_FROM := $(ECO_BUILD)
FILL48_SEAL := $(BUILD)/6_sealring.gds
FILL48_ARGS_OF_LEVEL :=
FILL48_RELEASE := 1.2
FILL48_FROM_RELEASE := 1.1

# A level's copied files and GDS: $(1) is the variable prefix, $(2) the
# target prefix. The merged layout and seal ring are those of the release it
# is made from, and the fill the same but for the GatPoly pattern.
define fill_level_inputs
$$(addprefix $$($(1)_BUILD)/,$$(FILL_COPIED)): $$($(1)_BUILD)/%: $$($(1)_FROM)/%
	mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	cp $$< $$@

$$($(1)_BUILD)/6_final.gds: $$($(1)_FROM)/6_merged.gds $$($(1)_SEAL) $$(FLOW_DIR)/fill.py
	mkdir -p $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	$$(FILL_PYTHON) $$(FLOW_DIR)/fill.py $$< $$@ --seal $$($(1)_SEAL) \
	  --threads $$(FILL_THREADS) --report $$($(1)_BUILD)/reports/6_fill.rpt $$($(1)_ARGS_OF_LEVEL) --gatpoly $$(FILL_GATPOLY) \
	  > $$($(1)_BUILD)/logs/6_fill.log 2>&1 || (tail -20 $$($(1)_BUILD)/logs/6_fill.log; exit 1)
	cat $$($(1)_BUILD)/reports/6_fill.rpt

$(2)-inputs: $$($(1)_BUILD)/6_final.gds $$(addprefix $$($(1)_BUILD)/,$$(FILL_COPIED))

.PHONY: $(2)-inputs
endef

$(eval $(call fill_level_inputs,FILL,fill))
$(eval $(call fill_level_inputs,FILL48,fill48))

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

FILL48_ON_FOLDER = $(MAKE) --no-print-directory BUILD=$(FILL48_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  SIGNOFF_LEVEL=$(FILL48_LEVEL) SIGNOFF_CONFIG=$(FILL48_CONFIG) \
  $(foreach file,$(FILL_COPIED) 6_final.gds,-o $(FILL48_BUILD)/$(file))

# Comparison with the release a level is made from, in place of the frozen
# check: the database, netlists and parasitics byte for byte, and the GDS
# layer and datatype by layer and datatype, where only the Activ (1/22) and
# GatPoly (5/22) filler may differ and the GatPoly filler must
FILL_MAY_DIFFER := 1/22,5/22
FILL_MUST_DIFFER := 5/22
DIGEST_THREADS := 4
fill_gds_compare = $(FILL_PYTHON) scripts/gds_digest.py --threads $(DIGEST_THREADS) compare $(1) $(2) \
  --may-differ $(FILL_MAY_DIFFER) --must-differ $(FILL_MUST_DIFFER)

# The comparison of each level must also fail on a copy of its GDS with one
# Metal3 shape moved by 0.1 um. $(1) is the variable prefix, $(2) the target
# prefix.
define fill_level_checks
$(2)-compare: $(2)-inputs $$($(1)_FROM)/6_final.gds
	for file in $$(FILL_COPIED); do \
	  cmp $$($(1)_FROM)/$$$$file $$($(1)_BUILD)/$$$$file || exit 1; \
	  echo "$(2)-compare: $$$$file equals release $$($(1)_FROM_RELEASE)'s byte for byte"; \
	done
	$$(call fill_gds_compare,$$($(1)_FROM)/6_final.gds,$$($(1)_BUILD)/6_final.gds) > $$($(1)_BUILD)/reports/6_fill.compare.rpt; \
	  status=$$$$?; cat $$($(1)_BUILD)/reports/6_fill.compare.rpt; exit $$$$status

$(2)-compare-trial: $$($(1)_BUILD)/6_final.gds $$($(1)_FROM)/6_final.gds
	mkdir -p $$($(1)_BUILD)/trial
	$$(FILL_PYTHON) scripts/gds_move_shape.py $$($(1)_BUILD)/6_final.gds $$($(1)_BUILD)/trial/metal3_moved.gds --layer 30/0 --dx 0.1
	$$(call fill_gds_compare,$$($(1)_FROM)/6_final.gds,$$($(1)_BUILD)/trial/metal3_moved.gds) > $$($(1)_BUILD)/reports/6_fill.trial.rpt; \
	  status=$$$$?; cat $$($(1)_BUILD)/reports/6_fill.trial.rpt; \
	  if [ $$$$status -eq 1 ] && grep -q '^gds_digest: layer 30/0: DIFFERS' $$($(1)_BUILD)/reports/6_fill.trial.rpt; then \
	    echo "$(2)-compare-trial: the comparison fails on the moved Metal3 shape, as it must"; \
	  else \
	    echo "$(2)-compare-trial: FAIL: the comparison did not fail on layer 30/0 (exit $$$$status)"; exit 1; \
	  fi

$(2)-signoff-run: $(2)-inputs
	signoff run $$($(1)_CONFIG) --out build/signoff/$$($(1)_LEVEL) $$(SIGNOFF_ARGS)

.PHONY: $(2)-compare $(2)-compare-trial $(2)-signoff-run
endef

$(eval $(call fill_level_checks,FILL,fill))
$(eval $(call fill_level_checks,FILL48,fill48))

# Every rebuilt GDS of releases 1.0 to 3.0 against its committed digest
DIGEST_RELEASES := 1.0 1.1 2.0 2.1 2.2 3.0
digest_gds_1.0 := build/$(DESIGN)/6_final.gds
digest_gds_1.1 := build/$(DESIGN)_crc/6_final.gds
digest_gds_2.0 := build/$(DESIGN)64/6_final.gds
digest_gds_2.1 := build/$(DESIGN)64_slots/6_final.gds
digest_gds_2.2 := $(FILL_BUILD)/6_final.gds
digest_gds_3.0 := build/$(DESIGN)64_power/6_final.gds

$(addprefix gds-digest-,$(DIGEST_RELEASES)): gds-digest-%:
	$(FILL_PYTHON) scripts/gds_digest.py --threads $(DIGEST_THREADS) check $(digest_gds_$*) digests/release-$*.tsv

.PHONY: $(addprefix gds-digest-,$(DIGEST_RELEASES))

# Sign-off of each level and the project's own checks, the short ones
# first. The databases are releases 2.1's and 1.1's, whose own checks run on
# their folders.
FILL_SIGNOFF_CHECKS := fill-compare fill-compare-trial $(addprefix gds-digest-,$(DIGEST_RELEASES)) fill-signoff-run
FILL48_SIGNOFF_CHECKS := fill48-compare fill48-compare-trial fill48-signoff-run

# Close-up of the front-end fill of releases 2.1 and 2.2 in the fill ring,
# west of the core, for the README
FILL_PICTURE_BOX := 330,1400,360,1430

fill-doc-picture: $(FILL_FROM)/6_final.gds $(FILL_BUILD)/6_final.gds $(FLOW_DIR)/picture_fill.py
	QT_QPA_PLATFORM=offscreen $(FILL_PYTHON) $(FLOW_DIR)/picture_fill.py doc/fill-2.2.png \
	  --gds 2.1=$(FILL_FROM)/6_final.gds --gds 2.2=$(FILL_BUILD)/6_final.gds --box $(FILL_PICTURE_BOX)

.PHONY: fill-doc-picture
