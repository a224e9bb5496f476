Run 039: make signoff of seven levels from a clean clone
========================================================

``make signoff`` was started at 04:23 on a clean clone of commit 6494dec,
made beside the checkout with an empty build folder, and ran to its end
without a restart, ending at 09:17 with ``60 passed, 0 failed`` and exit 0.
It is the first whole run of the one-lane make file.
Building every level's inputs took 100 minutes (release 3.0's GDS was
written at 06:03), a little longer than run 037's 82 minutes because formal
proofs ran beside it. The sign-off runs then took 3 hours 14 minutes, the main lane
and the fill lane side by side, so that at most two sign-off runs went at
once.

Verdicts
--------

.. code-block:: text

  SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64-slots: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS padma_rrc64-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS padma_rrc-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN padma_rrc64-power (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every GDS rebuilt from the clone equals its committed digest on all 56
layers, releases 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 alike. The two fill levels'
GDS differ from the releases they are built on only in the front-end fill
layers, and the comparison fails on a copy with one Metal3 shape moved, as
it must.

Six levels are signed off. The power level is ``SIGNOFF OPEN``: its one
failed item, the mutant bar at 24 of 30 against 26 in this clone, is on
the pending list. Its drc item ran the kit's extra rules and passed (4,439 s),
and its figures equal run 036's:

==================================  ========  ===========
figure                              run 039   bar
==================================  ========  ===========
standard-cell power, sustained      19.89 mW  <= 35.0 mW
SRAM macro power                    14.12 mW  <= 14.2 mW
pad power                           27.50 mW  <= 27.6 mW
whole chip                          61.52 mW  <= 76.8 mW
setup / hold slack                  +0.431 / +0.036 ns
IR drop                             0.54%
idle share (own check)              10.87%    <= 15%
==================================  ========  ===========

Every project check of the seven levels passed: flow checks, clock reports
with insertion within 3.5 ns and skew within 0.6 ns, gated trees and their
trial, reset trees, OCC, scan shift, four-state reset, idle power, the
ECOs' netlist benches, the fill comparisons and their trials, the power
level's bench entry and its trial, and the side-by-side runs on RTL and
routed netlist with their trial.

Sign-off's bench, coverage and mutant checks of the power level on commit
5bd5fa5, which adds the extra bench ``reset_history_tb``, count 25 of 30
(run 038). The five survivors left are 7, 8, 19, 25 and 27::

  OPEN  mutants      1 of 2 items passed, 308 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

What the run does not show
--------------------------

The clone is of 6494dec. The commits after it add the power level's second
extra bench (``reset_history_tb``, which catches mutant 15), the proofs of
run 038, the changed pending row and documents, and no layout input. No
stage would be rebuilt from them, but the power level's mutant count with
the new extra bench was not taken by sign-off in this run.
