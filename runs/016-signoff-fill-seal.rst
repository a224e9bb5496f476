Run 016: whole sign-off with seal ring and fill
===============================================

Run 015 failed only on the density rules, because the GDS had no fill. The
layout now gets the kit's seal ring and a density fill of its own after the
GDS merge (``flow/padma_rrc/fill.py``), and the bench measures each drain
step differentially, which caught the mutant that run 015 left at 25 of 30.
The run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
bbb8f53 with an empty build folder. It took 19 minutes, 5 of them in the
fill and 13 in the sign-off command.

Fill
----

The first fill kept metal 1 um from the wires and reached only 32% on
Metal2, where vias' landing pads cut the core's free space into small
pieces. With the rule's spacing plus 0.08 um, Metal2 squares of 3.4 um and
then 1 um bars and squares, every layer met its global and window limits.
TopMetal2 then failed its global rule (23.65% against 25%), which the
earlier density failures had hidden, and got plates of its own.

::

  layer      fillers   global %  window min %  window max %
  Activ         49219     37.55        29.39        41.97
  GatPoly       49324     18.17        12.53        34.11
  Metal1       223878     41.23        35.49        48.22
  Metal2       275132     37.53        28.95        56.53
  Metal3       172376     48.72        29.12        56.89
  Metal4       194470     50.17        34.88        56.55
  Metal5       212994     49.65        30.42        56.87
  TopMetal2     20794     37.00        18.60        44.31

Result
------

::

  PASS  drc          3 of 3 items passed, 682 s
  PASS  lvs          28 of 28 items passed, 724 s
  PASS  mutants      2 of 2 items passed, 279 s
        (26 of 30 over all modules, 19 of 20 in control logic)
  PASS  slack        63 of 63 items passed, 64 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS padma_rrc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  signoff: clock-report passed
  OCC PASS: 8 capture requests, two pulses each on both controllers
  SCAN PASS: 6 chains shifted
  RESET-X PASS: 54 nets known from 100 ns after rst_n fell
  FIGURE idle_power_ratio 0.0397
  IDLE-POWER PASS
  6 passed, 0 failed

The lock check is not applicable in a clone outside the project's own
checkout, where there is no locked copy to compare. CI compares it on every
landing. The record check wrote the figures, four of them new to this version
of the command (timed and excepted endpoints, exceptions, the largest max
delay), instead of comparing them.

========================  =============  =============
figure                    run 015        run 016
========================  =============  =============
setup slack (slow)        +0.205 ns      +0.205 ns
hold slack (fast)         +0.020 ns      +0.020 ns
DRC rules failing         14 (density)   0
mutants caught            25 of 30       26 of 30
placed cells              47,547         47,547
power (workload)          17.64 mW       17.64 mW
static IR drop            0.19%          0.19%
idle / sustained power    3.97%          3.97%
========================  =============  =============

Not checked: the kit's extra DRC rules, which sign-off leaves out above
10,000 cells, and the coupling of fill to signal wires, since sign-off
extracts from the routed database, which holds no fill.
