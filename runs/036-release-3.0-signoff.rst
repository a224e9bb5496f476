Run 036: sign-off of release 3.0, level padma_rrc64-power
==========================================================

``make gating-signoff-run SIGNOFF_ARGS=--record`` ran the whole sign-off of
the level on run 035's layout, in the work tree at commit d83b8e7 with
``tb/pending`` not yet committed, and wrote the level's 23 figures to
``runs/signoff.csv``. It took 77 minutes, nearly all of it the drc check with
the kit's extra rules (4,612 s).

.. code-block:: text

  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  power        7 of 7 items passed
  PASS  ir           2 of 2 items passed
  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  PASS  lvs          28 of 28 items passed
  PASS  drc          3 of 3 items passed, 4612 s
          note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
  PASS  goals        9 of 9 items passed
  SIGNOFF FAIL padma_rrc64-power (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every item but the mutant bar passes. The drc item ran the extra rules and
found no marker outside the pad cells. The mutant figure is on the pending
list (``tb/pending``), with the reasoning for each survivor in
``tests/power/mutants/README.rst``. The extra bench
``framing_latency_tb`` catches mutant 98 of the control draw, which the
locked bench missed, so that draw reads 20 of 20.

Power by class
--------------

Sign-off's power over the workload's sustained window (901,507 to 918,972
ns), typical corner, against run 027 on release 2.1:

========================  ===========  ===========  ==========
part                      2.1 (mW)     3.0 (mW)     goal
========================  ===========  ===========  ==========
clock network             15.151       7.374
sequential                41.421       10.612
combinational             1.815        1.903
standard cells            58.387       19.889       at most 35.0
SRAM macros               14.121       14.124       at most 14.2
pads                      27.456       27.503       at most 27.6
whole chip                99.964       61.516       at most 76.8
========================  ===========  ===========  ==========

The standard cells come down by 66%, against the estimate of 23.8 mW (run
033) and 17.5 mW after the clock tree with estimated wires (run 035). The
248 register gates take 0.585 mW of it (2.9%), and the eight idle and OCC
gates 0.027 mW. The project's own check gives 19.719 mW sustained and 2.143
mW idle, a ratio of 10.87% against the 15% limit (``make
gating-idle-power``; release 2.1: 3.67%). The static IR drop is 0.54% at
this power.

Power by unit
-------------

Units as in run 027 (``scripts/power_baseline.py`` on the run's instance
table), standard cells only:

=========================  ===========  ===========
unit                       2.1 (mW)     3.0 (mW)
=========================  ===========  ===========
clock network              15.151       7.374
scoreboard                 13.779       1.617
bitmap engine              7.144        4.609
slot table                 6.286        1.337
configuration registers    6.256        0.709
region lookup              3.717        1.670
cone expander              3.368        0.534
object FIFO                1.046        0.558
packet FIFO                0.814        0.658
others                     0.823        0.822
=========================  ===========  ===========

The bitmap engine is now the largest unit, because its pipeline loads on
most cycles of the sustained window (run 034). The clock network is 4,033
cells against 1,899, the gated trees added, and still 37% of the standard
cells.

Other figures
-------------

Setup slack +0.431 ns (func and capture, slow corner), hold +0.036 ns (fast
corner), 42,797 logic cells and 56,214 placed, 45.4% utilization, 0 DRC
violations, IR drop 0.54%.
