Run 031: release 1.2, the corrected fill on the 48-link line
=============================================================

Release 1.2 is release 1.1's routed database with the crossing GatPoly
fill that release 2.2 took onto release 2.1 (run 025). This run builds the
level ``padma_rrc-fill`` in the work tree and runs the kit's extra DRC
rules on a 48-link GDS for the first time, at commits 383486d to f17cfde.

Digest of release 2.2
---------------------

Before the 48-link fill was made, ``digests/release-2.2.tsv`` was written
from run 026's release 2.2 GDS (commit 383486d, 98 seconds at four
threads). ``make gds-digest-2.2`` joins the digest checks of the release
run.

Fill
----

``make fill48-inputs`` copied release 1.1's database, DEF, netlists and
SPEF into ``build/padma_rrc_fill`` and filled release 1.1's merged layout
with ``--gatpoly crossing`` (5.9 minutes at eight threads). Release 1.x's
fill takes no fine metal fill, so only the pattern differs from release
1.1's::

  layer      fillers  drawn glob %  filled glob %  filled min %  filled max %
  Activ        49219         30.54          37.62         29.58         42.28   (1.1: the same)
  GatPoly      49949         13.79          17.36         11.19         33.93   (1.1: 49324, 18.17, 12.43, 33.90)

The GatPoly global density stays above the 15% rule. Every metal layer and
TopMetal2 keeps release 1.1's fill.

Comparison with release 1.1
---------------------------

``make fill48-compare`` (9 minutes beside other runs)::

  fill48-compare: 6_final.odb equals release 1.1's byte for byte
  ... 6_final.def, 6_final.v, 6_final.spef, 1_synth.v the same
  gds_digest: layer 1/22: same (49219 shapes)
  gds_digest: layer 5/22: differs, as allowed: shapes 49324 -> 49949, area_dbu2 343364000000 -> 279714400000, shapes differ (hash)
  gds_digest: PASS: build/padma_rrc_fill/6_final.gds against build/padma_rrc_crc/6_final.gds: 55 layers the same, 1 differ, all in 1/22,5/22

``make fill48-compare-trial`` moved the first Metal3 shape of a copy of the
release 1.2 GDS by 0.1 um, and the comparison failed, as it must::

  gds_digest: FAIL: build/padma_rrc_fill/trial/metal3_moved.gds against build/padma_rrc_crc/6_final.gds: 2 layers differ, 1 of them outside 1/22,5/22
  fill48-compare-trial: the comparison fails on the moved Metal3 shape, as it must

The kit's extra rules on a 48-link GDS
--------------------------------------

``signoff run signoff/padma_rrc_fill.toml --only drc`` took 34 minutes::

  PASS  drc          3 of 3 items passed, 2062 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ... (the kit's)
          note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck item reads "ran 863 KLayout rules, density", and no marker was
found, outside the fill or in it. The 939 Pad.fR markers are the same as on
the 64-link GDS: both lines share the pad ring.

Sign-off of the level
---------------------

A new level has no rows in ``runs/signoff.csv``, so its first whole run
(``signoff run signoff/padma_rrc_fill.toml --record``, 61 minutes beside
other work) wrote its 22 figures::

  PASS  drc          3 of 3 items passed, 2056 s
  PASS  mutants      2 of 2 items passed, 1676 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS padma_rrc-fill: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure is release 1.1's: setup +0.466 ns, hold +0.024 ns, 39,224
synthesized cells, 18.05 mW over the whole workload. That run used the
bench as it stood before this job's new cases (commit 60ff7e1), whose
workload figures they do not change.

Hand-off
--------

``make handoff RELEASE=1.2`` made release 1.1's views and then release
1.2's, read each back, and compared them. The pinout equals
``doc/pinout.rst``, and all 17 views but the GDS equal release 1.1's byte
for byte::

  handoff_compare: PASS: 17 views of build/padma_rrc_fill/handoff equal build/padma_rrc_crc/handoff's; the GDS is compared by its digest
