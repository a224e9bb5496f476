Run 010: first clock tree, buffers and a balanced OCC
=====================================================

The placed database at LINKS = 48 was given its clock trees with the OCC
cells and idle gates moved next to their clock pads, leaf clusters of eight
sinks and a skew bound of 0.25 ns. Setup and hold were then repaired at the
slow and fast corners in func mode (hold margin 0.1 ns). Timing closed at the
tree, but the clock report failed.

=====================  =================  ===============
Figure                 core_clk           obj_clk
=====================  =================  ===============
insertion, func slow   3.657 ns           2.612 ns
skew, func slow        0.591 ns           0.782 ns
tree levels            24                 12
=====================  =================  ===============

::

  FAIL: func slow core_clk on core_clk: insertion 3.657 ns at u_core.u_occ_core.func_select$_DFF_NN0_/CLK
  FAIL: func slow obj_clk on obj_clk: skew 0.782 ns

Cause
-----

The tree builder balanced the OCC's own eight flops, which sit on the pad's
net, against the whole core tree, so they came out 3.2 ns behind the pad.
Its two falling-edge select flops took the slower falling edge through that
delay chain and ended 0.36 ns later still. The tree used buffers only, whose
rise and fall delays differ at the slow corner, so the falling-edge flops of
the object receiver ran 0.3 ns behind its rising-edge flops. The object FIFO's
write clock pin came out another 0.27 ns early. Without the controller's flops
the core domain was 3.07 to 3.29 ns, with a skew of 0.23 ns.

Fix
---

Run 011 builds the tree from inverters, which pass both edges alike and need
fewer levels, puts the controller's flops and its pulse gate back on the pad's
net behind one buffer once the tree is built, and delays early macro clock
pins by one buffer at a time. The clock report now holds the controller's
flops to the insertion limit only, because they talk to nothing but the
controller's own gates.
