Run 021: release 2.0, all three levels signed off from a clean clone
====================================================================

The run is ``make signoff`` on a fresh clone of commit 8d3f921 beside the
project's checkout, with an empty build folder, followed by ``make handoff
RELEASE=2.0`` and ``make derivative-doc-picture``. It rebuilt release 1.0
from synthesis, ran release 1.1's ECO on its routed database, built the
64-link derivative from its patched copy, and signed off the three levels
with the project's own checks on each. ``make signoff`` took 53 minutes on
15 cores.

Verdict lines::

  SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
  25 passed, 0 failed

The 25 are the project's own checks: 8 on release 1.0, 9 on release 1.1 and
8 on release 2.0 (flow checks, clock and reset reports, OCC, scan shift and
four-state reset simulations, idle power, and on release 1.1 the patched
testbench on both netlists). The record check of ``padma_rrc64`` compared
its 24 figures with the row that run 020 wrote.

Release 1.x is unchanged by the derivative's work in the shared stages:
release 1.0's and release 1.1's routed DEFs are byte-identical to run 019's,
and release 1.0's fill report is the same. The derivative's routed DEF and
its picture are byte-identical to those of run 020's work tree.

=================================  ==================  ==================
figure                             release 1.0         release 2.0
=================================  ==================  ==================
setup, worst (slow)                +0.466 ns           +0.517 ns
hold, worst (fast)                 +0.024 ns           +0.044 ns
request bus setup, hold            +0.466, +0.479 ns   +0.517, +0.414 ns
core_clk insertion, skew (slow)    2.723, 0.374 ns     2.545, 0.357 ns
req_clk insertion (slow)           1.819 ns            1.875 ns
idle against sustained power       3.83%               3.82%
logic cells (planned)              37,738 (38,000)     41,064 (41,000)
placed cells                       47,086              51,430
utilization                        42.8%               44.3%
global-route overflow (reserve)    1,299               1
IR drop                            0.24%               0.24%
coverage, lines and branches       99.4%, 98.4%        99.4%, 98.4%
mutants, all and control           26/30, 19/20        26/30, 19/20
=================================  ==================  ==================

The worst setup path of release 2.0 is the request throttle output against
``req_clk_out``. Its worst hold is at the fast corner. The 64-link credit
arbiter and the throttle OR keep 2.3 ns or more of setup slack at the slow
corner (run 020).

The hand-off wrote and read back every view into
``build/padma_rrc64/handoff``, and its pinout equals ``doc/pinout.rst``::

  pinout: PASS, 79 pads (26 outputs) in the order of the design plan
  PASS: GDS and LEF read back
  handoff: release 2.0 pinout equals doc/pinout.rst

Not run or still open: the kit's extra DRC rules (left out above 10,000
cells on every level), glitch power, and sign-off's ``rtl`` check rests 25
of release 2.0's 26,533 compare points on random cycles (release 1.0: 22 of
25,044), while its ``equiv`` check against the synthesis proves every point.
CI (``.ci/run``) on a clean clone of commit 10011c8 with an empty HOME
passed 17 of 17 checks in 4 minutes 28 seconds.
