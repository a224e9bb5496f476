Run 011: inverter tree, routed to GDS
=====================================

The placed database of run 010 was taken through the clock trees, repair,
global and detailed routing, fill and the GDS merge. Repairs see func, shift
and capture at the slow and fast corners at once. Shift and capture clock
every domain from scan_clk, so crossings that func cuts are timed for hold
there. Before that was done, the routed layout missed hold in shift by
0.257 ns (slow) and 0.159 ns (fast), on the req_clk to core_clk synchronizers
of the packet FIFO, and in capture by 0.021 ns on an object-domain scan input.

Results
-------

Timing is on extracted wires with the flow's nominal rules.

====================  =========  =========  =========  ======================
Stage                 setup      hold       runtime    notes
====================  =========  =========  =========  ======================
tree (estimated)      +0.020     +0.100     30 s       724 hold buffers
global route          met        met        15 s       see congestion below
route (extracted)     +0.140     +0.063     2.5 min    0 router violations
final, func slow      +0.140     +0.076                0 antenna violations
final, func fast                 +0.063
final, shift          +0.652     +0.064                worst of both corners
final, capture        +0.140     +0.063
====================  =========  =========  =========  ======================

Clock report on the final database (slow corner, derates included):

=============  ==========  =========  ==========
domain         insertion   skew       sinks
=============  ==========  =========  ==========
core_clk       2.587 ns    0.230 ns   7022 (12 macro pins)
req_clk        1.857 ns    0.095 ns   158
obj_clk        2.386 ns    0.429 ns   143
sclk           1.114 ns    0.008 ns   91
OCC flops      1.299 ns    n/a        8 each
=============  ==========  =========  ==========

The report failed as it should on a copy of the tables with one table
removed and a bitmap bank clock pin set to 3.912 ns::

  FAIL: table 6_final.clock_sinks.capture.fast.csv is missing
  FAIL: func slow core_clk on core_clk: insertion 3.912 ns at u_core.u_bitmap_engine.bank[2].u_sram.u_macro/A_CLK

Congestion
----------

With the reserve of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the global
route ends with 4509 tracks on 1725 gcell edges over the reserved capacity,
but none over the tracks themselves. The edges lie along the pin rows of the
lower bitmap banks and the packet FIFO, and at the merge channel. A smaller
reserve (0.4 on Metal2, 0.3 on Metal3) still left 2676 tracks over, so the
hot spots come from cell density at the macro pins, not from the reserve.
The route is kept on the tracks, and detailed routing ended with no
violation in 31 s. Fewer cells at the SRAM pin edges would clear the global
route outright.

Not checked
-----------

Sign-off was not run on this layout: no KLayout DRC or LVS, no IR drop, and
timing with the max and min extraction corners is left to sign-off. The GDS
merge found a layout for every cell. Routing with an empty reserve was not
tried.
