Run 014: first whole sign-off
=============================

The first whole sign-off run read the routed layout of the flow at commit
8c52a19 (clock trees and routing of run 011, LINKS = 48), with the kit's
main and extra DRC rules. It took 72 minutes, 58 of them in DRC.

Result
------

24 checks passed. Six failed::

  FAIL  electrical   25 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
        u_core.u_bitmap_engine.bank[3].merge_address[5]$_DFF_P_/Q 316.9 fF (at most 300)
  FAIL  routing      5 of 6 items passed
        fail top_layer: 59 nets above Metal5: core_clk on TopMetal2 at 1541.000 2695.000 um, ...
  FAIL  gatesim      23 of 24 items passed
        fail final/test=spi: ERROR region commits not sent during the bank clear
  FAIL  mutants      19 of 30 caught over all modules, 12 of 20 in control logic
  FAIL  drc          3 of 17 items passed (density rules only: AFil.g, AFil.g2, GFil.g,
                     M1.j to M5.j, M1Fil.h to M4Fil.h)
  ERROR record       runs/signoff.csv has no row for padma_rrc

Slack (63 items), clocks, crossings, equivalence, the RTL comparison, LVS,
grid, power and IR drop passed.

Causes and fixes
----------------

* Capacitance: sign-off extracts the slow corner as the nominal rules'
  capacitance times 1.12, while the flow repaired on the nominal rules. The
  repairs after the tree and at global route now keep 15% of slew and
  capacitance in hand.
* Top layer: the bond pads put the chip ports on TopMetal2. The ports now sit
  on the bond pads' Metal5, which the bond pad's pin also covers, so no
  signal net is drawn above the routing layers.
* Gate simulation: the bench's stimulus self-check for commits during the
  bank clear depended on rst_n having no falling edge. The bench now drives a
  real edge, and the final netlist passes.
* Mutants: the bench gained register read-back, perf, slot, link and
  test-mode checks (25 of 30 and 19 of 20 caught afterwards).
* Density: the GDS has no fill yet.

Run 015 has the outcome of these fixes.
