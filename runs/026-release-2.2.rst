Run 026: release 2.2, all five levels signed off from a clean clone
===================================================================

The run is ``make signoff`` on a fresh clone of commit e5a2134 beside the
project's checkout, with an empty build folder, followed by ``make handoff
RELEASE=2.2``. It rebuilt releases 1.0 to 2.1 as in run 024, made release
2.2's GDS, and signed off the five levels. The fill level's checks ran
beside the others once every GDS was built. ``make signoff`` took 85
minutes on 15 cores, and the fill level's drc with the kit's extra rules
2166 s of it.

Verdict lines::

  SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64-slots: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
  41 passed, 0 failed

The 41 are the project's own checks: run 024's 34, and on release 2.2 the
comparison with release 2.1, its failing trial and the four digest checks.
The record check of ``padma_rrc64-fill`` compared its 22 figures with the
rows that run 025 wrote.

The drc item of ``padma_rrc64-fill``::

  PASS  drc          3 of 3 items passed, 2166 s
    deck: ran 863 KLayout rules, density; markers in .../padma_rrc64-fill/drc
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ... (the kit's)
    note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

There is no note that the extra rules were not run, which the four other
levels carry.

Comparison and digests::

  fill-compare: 6_final.odb, 6_final.def, 6_final.v, 6_final.spef, 1_synth.v equal release 2.1's byte for byte
  gds_digest: PASS: build/padma_rrc64_fill/6_final.gds against build/padma_rrc64_slots/6_final.gds: 55 layers the same, 1 differ, all in 1/22,5/22
  fill-compare-trial: the comparison fails on the moved Metal3 shape, as it must
  gds_digest: PASS: build/padma_rrc/6_final.gds equals digests/release-1.0.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc_crc/6_final.gds equals digests/release-1.1.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc64/6_final.gds equals digests/release-2.0.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc64_slots/6_final.gds equals digests/release-2.1.tsv on all 56 layers

The layer that differs is the GatPoly filler (5/22). Release 2.2's routed
DEF is byte-identical to run 025's work tree.

``make handoff RELEASE=2.2`` made release 2.1's views and then release
2.2's, read each back (GDS and LEF in KLayout, Liberty and SPEF in the
timer), found release 2.2's pinout equal to ``doc/pinout.rst``, and found all
17 views other than the GDS equal to release 2.1's byte for byte.

CI (``.ci/run``) on a clean clone of e5a2134 with an empty HOME: 20 passed,
0 failed, in 5 minutes.

Not covered
-----------

The extra rules still run on release 2.2 only. Releases 1.0 to 2.1 keep
their GFil.j markers, and the 48-link line has no corrected GDS. The fill
is not in the timing or the SPEF, as before.
