Run 024: release 2.1, all four levels signed off from a clean clone
===================================================================

The run is ``make signoff`` on a fresh clone of commit 4c0fa0d beside the
project's checkout, with an empty build folder, followed by ``make handoff
RELEASE=2.1``. It rebuilt release 1.0 from synthesis, ran release 1.1's ECO
on its routed database, built the 64-link derivative from its patched copy,
ran release 2.1's ECO on the derivative's routed database, and signed off
the four levels with the project's own checks on each. ``make signoff``
took 73 minutes on 15 cores.

Verdict lines::

  SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64-slots: 31 passed; not applicable: rebuilt, levels, faults
  34 passed, 0 failed

The 34 are the project's own checks: 8 on release 1.0, 9 on release 1.1, 8
on release 2.0 and 9 on release 2.1 (flow checks, clock and reset reports,
OCC, scan shift and four-state reset simulations, idle power, and on
releases 1.1 and 2.1 the patched testbench on both levels' netlists). The
record check of ``padma_rrc64-slots`` compared its 24 figures with the rows
that run 022 wrote.

The releases before 2.1 are unchanged: the routed DEFs of releases 1.0,
1.1 and 2.0 are byte-identical to run 021's. Release 2.1's routed DEF is
byte-identical to run 022's work tree, and its GDS has the same geometry
(KLayout's layout comparison), so the extra-rule DRC of run 023 holds for
it. A first ``make signoff`` on a clone of commit 0d12e24, which differs
only in the hand-off rule's prerequisites and in documents, had given the
same four verdicts and 34 passed checks in 70 minutes; its ``make handoff
RELEASE=2.1`` stopped on those prerequisites, which commit 4c0fa0d mends.

=================================  ==================  ==================
figure                             release 2.0         release 2.1
=================================  ==================  ==================
setup, worst (slow)                +0.517 ns           +0.517 ns
hold, worst (fast)                 +0.044 ns           +0.044 ns
throttle register D, setup (slow)  +2.307 ns           +1.988 ns
new search path, setup, hold       none                +4.662, +0.665 ns
core_clk insertion, skew (slow)    2.545, 0.357 ns     2.545, 0.357 ns
req_clk insertion (slow)           1.875 ns            1.875 ns
idle against sustained power       3.82%               3.82%
logic cells (sign-off's count)     41,064              41,080 (patched
                                                       synthesis)
placed cells                       51,430              51,430
cells added, removed, moved,       none                0, 0, 0, 0
resized
nets rerouted                      none                9 (plan: 9)
IR drop                            0.24%               0.24%
coverage, lines and branches       99.4%, 98.4%        99.4%, 98.4%
mutants, all and control           26/30, 19/20        26/30, 19/20
=================================  ==================  ==================

The clock and reset reports of release 2.1 differ from release 2.0's by at
most 1 ps at the fast corner, from the coupling of the new wires.

The hand-off wrote and read back every view into
``build/padma_rrc64_slots/handoff``, and its pinout equals
``doc/pinout.rst``::

  pinout: PASS, 79 pads (26 outputs) in the order of the design plan
  PASS: GDS and LEF read back
  handoff: release 2.1 pinout equals doc/pinout.rst

Not run or still open: the GFil.j markers of the Activ and GatPoly fill
(run 023), the bench's allowances of run 022, and release 2.0's open items.
