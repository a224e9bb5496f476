Run 015: sign-off after the capacitance margin and the Metal5 ports
====================================================================

The layout was rebuilt from the flow of commit d66a40d (run 012's object
clock balancing and placement density, 15% repair margins, ports on Metal5)
and signed off with the kit's main DRC rules. The bench was the one of commit
6624090. The run took 44 minutes, 16 of them in DRC.

Result
------

::

  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  clocks       24 of 24 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          28 of 28 items passed
  OPEN  mutants      1 of 2 items passed (25 of 30 over all modules, bar 26)
  FAIL  drc          3 of 17 items passed (density rules only)
  SIGNOFF FAIL padma_rrc (not signed off): 26 passed; failed: drc, record; open: mutants

The record check failed only because runs/signoff.csv did not exist yet. It
was then written from this layout with ``--record``.

Figures
-------

========================  =============  =============
figure                    run 014        run 015
========================  =============  =============
setup slack (slow)        +0.253 ns      +0.205 ns
hold slack (fast)         +0.049 ns      +0.020 ns
max capacitance misses    3              0
nets above Metal5         59             0
placed cells              46,987         47,547
utilization               42.6%          42.5%
power (workload)          18.02 mW       17.64 mW
static IR drop            not read       0.19%
========================  =============  =============

The own clock report passes: insertion at most 2.777 ns on core_clk and
1.932 ns on req_clk at the slow corner, skew at most 0.286 ns in every
domain. Global route ends 285 tracks over the reserved capacity and none
over the real tracks, and detailed routing ends with no violation.

Still open: the density rules need fill in the GDS, and one more mutant must
be caught.
