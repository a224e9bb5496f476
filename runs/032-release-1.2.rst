Run 032: release 1.2, six levels from a clean clone
====================================================

A clean clone of commit c01de3d, made beside the checkout with ``build/``
linked to an empty folder, ran plain ``make signoff`` (not ``--release``,
so that both fill levels run the kit's extra rules) in 99 minutes. It built
every layout and GDS from the committed files in about 44 minutes, then ran
the main lane (sign-off of the four levels with their own checks) and two
lanes beside it, one for each fill level with its comparison, failing trial
and, in release 2.2's lane, the digests of the five earlier GDS.

With three sign-off runs at once the machine ran out of its 48 GB, and the
kernel killed two of them, ``padma_rrc-crc`` in the main lane and
``padma_rrc64-fill`` in its side lane, during their drc and lvs::

  Out of memory: Killed process 23389 (python3) total-vm:14257780kB, anon-rss:8966332kB
  make[1]: *** [mk/eco.mk:144: eco-signoff-run] Killed
  make[1]: *** [mk/fill.mk:150: fill-signoff-run] Killed
  43 passed, 2 failed

Each sign-off run holds 7 to 9 GB besides its KLayout jobs. Both killed
levels were run again in the same clone with nothing else beside them
(``make eco-signoff-run`` and ``make fill-signoff-run``), from the same
files. Commit 7d45d60 then puts both fill levels into one side lane, so that
no more than two sign-off runs share the machine, as in run 026; that
commit has not been run whole.

Verdicts
--------

::

  SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults     (run again alone)
  SIGNOFF PASS padma_rrc-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64-slots: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults     (run again alone)

The project's own checks passed, 39 of 39: the 30 of the main lane (flow
checks, clock and reset reports, OCC, scan and four-state reset
simulations, idle power and the patched benches on netlists for the four
levels), release 2.2's comparison, failing trial and the digests of the
five earlier GDS, and release 1.2's comparison and failing trial. Every
level's mutants read 26 of 30 and 19 of 20, with the five survivors of run
029, and coverage 99.4% of lines and 98.4% of branches.

Fill levels
-----------

``make fill-compare`` and ``make fill48-compare`` found each level's
database, DEF, netlists and SPEF byte-identical to release 2.1's and 1.1's,
and each GDS the same on 55 layers and different on the GatPoly filler
alone. Both failing trials failed on the moved Metal3 shape, as they must.
The drc item of ``padma_rrc-fill`` took 2,549 s::

  PASS  drc          3 of 3 items passed
          deck: ran 863 KLayout rules, density
          note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

with no marker and no note that the extra rules were left out.

Digests
-------

The rebuilt GDS of releases 1.0, 1.1, 2.0, 2.1 and 2.2 equal their
digests on all 56 layers, so the new clock stage (run 028) left every
released layout as it was::

  gds_digest: PASS: build/padma_rrc/6_final.gds equals digests/release-1.0.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc64_fill/6_final.gds equals digests/release-2.2.tsv on all 56 layers

Hand-off
--------

``make handoff RELEASE=1.2`` in the clone read every view back; the pinout
equals ``doc/pinout.rst``, and all 17 views but the GDS equal release
1.1's byte for byte (60 seconds with release 1.1's views).

Disk
----

The build folder held 20 GB at the end of the run (19 GB after the main
lane), against 76 GB free on the disk before it began.

CI
--

``.ci/run`` on a clean clone of c01de3d with an empty home folder: 20
passed, 0 failed, in 5 minutes 50 seconds.
