Run 025: release 2.2's corrected front-end fill in the work tree
=================================================================

Run 023 found 23,832 GFil.j markers in the release 2.1 GDS, all where a
GatPoly filler bar starts on an Activ filler square's lower edge. This run
takes the corrected pattern from clip trials to a full-chip GDS and signs
off the new level ``padma_rrc64-fill`` in the work tree, at commits 57616fb
to f5b6d2a.

Digests of the released GDS
---------------------------

Before the fill script changed, ``scripts/gds_digest.py`` wrote a digest
per layer and datatype of the four GDS of run 024's clean-clone build
(``digests/release-1.0.tsv`` to ``release-2.1.tsv``, commit 57616fb). Each
holds 56 layers. The work tree's own GDS of the four releases, built in
earlier sessions, equal their digests on all 56 layers. After the fill
script gained the pattern setting, release 2.1's GDS was filled again with
the default and still equals its digest (``make gds-digest-2.1``). A
digest takes about 90 seconds at four threads.

Clip trials
-----------

``make fill-clips`` cut two 400 um clips out of release 2.1's merged layout
with its seal ring, filled each with both patterns, and ran the kit's DRC on
each, with the extra rules and without density, which means nothing on a
clip. The core clip (x 1000 to 1400 um, y 500 to 900 um) lies in the
channel band below the bitmap banks, where the core has front-end filler at
all. A first core clip in the middle of the core held no Activ or GatPoly
filler, because the rows leave no room for it. The ring clip (x 0 to 500
um, y 1200 to 1600 um) runs from the seal ring through the west pads into
the core's edge. The four trials ran side by side in 5.5 minutes.

Markers of the filler rules (``build/padma_rrc64_fill/clips/clips.rpt``)::

  rule              core.crossing        core.pairs     ring.crossing        ring.pairs
  GFil.j                        0               255                 0               532
  total                      2423              2678              1488              2020

No AFil or other GFil rule fires in either pattern. Every other rule gives
the same count with both patterns. Those markers come from the clip's cut
(shapes and cells cut at its edge) and from the pad cells, so they are the
same whatever the fill. The crossing pattern put 574 squares and 525 bars
into the core clip and 1,222 squares and 1,142 bars into the ring clip.

Full-chip fill
--------------

``make fill-inputs`` copied release 2.1's database, DEF, netlists and SPEF
and filled release 2.1's merged layout with ``--gatpoly crossing`` (6.7
minutes at eight threads). The fill report, with release 2.1's fill made
again by the default for comparison:

=======  ========  ======================  ======================  ======================
layer    rule      drawn only              release 2.1 fill        release 2.2 fill
=======  ========  ======================  ======================  ======================
Activ    35-55%,   30.60% (24.82, 34.04)   37.93% (31.59, 43.79)   37.93% (31.59, 43.79)
         25-65%
GatPoly  >= 15%    13.56% (5.65, 28.92)    18.00% (13.18, 28.92)   17.17% (11.78, 28.92)
=======  ========  ======================  ======================  ======================

Each entry is the global density with the least and greatest 800 um window
in parentheses. Every metal and TopMetal2 keeps release 2.1's counts and
densities. Release 2.2 holds 51,286 Activ squares and 50,548 GatPoly bars.
48,860 bars lie across a square. 1,688 stand where their square was kept
out, and 2,426 squares carry no bar. In the core the counts are 7,971
squares and 7,867 bars.

Comparison with release 2.1
---------------------------

``make fill-compare``::

  fill-compare: 6_final.odb equals release 2.1's byte for byte
  fill-compare: 6_final.def equals release 2.1's byte for byte
  fill-compare: 6_final.v equals release 2.1's byte for byte
  fill-compare: 6_final.spef equals release 2.1's byte for byte
  fill-compare: 1_synth.v equals release 2.1's byte for byte
  gds_digest: layer 5/22: differs, as allowed: shapes 50147 -> 50548, area_dbu2 348005000000 -> 283068800000, shapes differ (hash)
  gds_digest: PASS: ... 57 layers the same, 1 differ, all in 1/22,5/22

The count of 57 took the database unit and the top cell's name for layers.
The script now counts layers only. The Activ filler (1/22) is the same in
both GDS, since the squares did not change.

``make fill-compare-trial`` moved the top cell's first Metal3 shape, a wire
of net ``_00001_``, by 0.1 um in a copy of the release 2.2 GDS. The
comparison failed, as it must::

  gds_move_shape: 30/0 path (1397760,1727460;1432320,1727460) w=200 ... -> path (1397860,1727460;1432420,1727460) w=200 ...
  gds_digest: layer 30/0: DIFFERS: area_dbu2 2463325733429 -> 2463325753429, shapes differ (hash)
  gds_digest: FAIL: .../metal3_moved.gds against .../6_final.gds: 2 layers differ, 1 of them outside 1/22,5/22
  fill-compare-trial: the comparison fails on the moved Metal3 shape, as it must

Hand-off
--------

``make handoff RELEASE=2.2`` made release 2.1's views, then release 2.2's,
read each back, and compared them. Release 2.2's pinout equals
``doc/pinout.rst``. All 17 views other than the GDS equal release 2.1's byte
for byte: the LEF, the three Liberty models, both netlists, the four SPEF
files, the pinout CSV and the six SDC files. The SDC writer puts no time
stamp into its header, so the comparison after the header comment was not
needed. On a copy with one line added to the LEF and a comment line added to
an SDC, the comparison reported the LEF as differing and failed. Both
hand-offs took 34 seconds together.

Sign-off of the level
---------------------

``make fill-signoff-run`` in the work tree took 46 minutes, 2774 s of them
in drc with the kit's extra rules::

  PASS  drc          3 of 3 items passed, 2774 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ... (the kit's)
          note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for padma_rrc64-fill: run once with --record, and commit it
  SIGNOFF FAIL padma_rrc64-fill (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The drc deck item reads "ran 863 KLayout rules, density", against 591 on
``padma_rrc64-slots`` with the extra rules off, and the report carries no
note that the extra rules were not run. GFil.j and every other rule of the
extra set found nothing. The 939 Pad.fR markers inside the pad cells are
those of run 023. Every other check passed with release 2.1's figures:
setup +0.517 ns, hold +0.044 ns, the same bench, coverage, mutants, power
and IR drop.

The record check fails on a new level until its figures are in
``runs/signoff.csv``. A second run with ``--record``
(``signoff run signoff/padma_rrc64_fill.toml --record``, 56 minutes) wrote
its 22 figures and passed every other check::

  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS padma_rrc64-fill: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, run 026, compares the level's figures with these rows.

Not done here
-------------

The earlier releases' GDS other than release 2.1's were not rebuilt in the
work tree after the fill script changed; the release run rebuilds all four
and compares them with their digests. A first clean-clone run of commit
073f08b was stopped during its build when the disk filled, and gave no
verdict.
