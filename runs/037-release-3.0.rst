Run 037: make signoff of seven levels from a clean clone (not finished)
=======================================================================

``make signoff`` was started at 02:00 on a clean clone of commit eba2c7e,
made beside the checkout with an empty build folder. Before any sign-off
run of the clone began, the clone was fast-forwarded to commit 3c87a36,
which adds only the power level's recorded figures (``runs/signoff.csv``)
and a formal trial patch that ``make signoff`` does not read, so every
sign-off run of the clone is of 3c87a36. No stage was rebuilt by the
fast-forward, because the stages are stamped by content.

Building the seven levels' inputs took 82 minutes (the last GDS, release
3.0's, was written at 03:22), and the sign-off runs then started, the main
lane and the fill lane side by side. The run was stopped unfinished when
the session had to land, about two hours in.

Results when it was stopped
---------------------------

.. code-block:: text

  SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: flow-checks, clock-report, reset-report, occ-sim, scan-sim, reset-x, idle-power passed
  signoff: fill-compare, fill-compare-trial passed
  gds_digest: PASS: build/padma_rrc/6_final.gds equals digests/release-1.0.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc_crc/6_final.gds equals digests/release-1.1.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc64/6_final.gds equals digests/release-2.0.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc64_slots/6_final.gds equals digests/release-2.1.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc64_fill/6_final.gds equals digests/release-2.2.tsv on all 56 layers
  gds_digest: PASS: build/padma_rrc64_power/6_final.gds equals digests/release-3.0.tsv on all 56 layers

Release 3.0's GDS rebuilt from the clean clone equals the digest written
from the work tree's layout of run 036, so the level's layout repeats
exactly. The five earlier releases' GDS are unchanged by the route stage's
margin, now a setting.

Not done
--------

The sign-off runs of ``padma_rrc-crc``, ``padma_rrc64``,
``padma_rrc64-slots``, ``padma_rrc64-power``, ``padma_rrc64-fill`` and
``padma_rrc-fill`` in this clone, and their own checks, did not finish. The
power level was signed off only in the work tree (run 036), where the
mutant bar failed and is listed.
