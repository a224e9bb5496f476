Run 017: OCC balance, reset trees and the request window
========================================================

Run 016 signed the chip off, but three of its figures came from exemptions
or from what repair happened to do. The clock report left the OCC registers
out of the skew limit, the core reset reached its sinks through a chain of
repair buffers, and the request delay line was gone from the placed netlist,
with hold repair choosing the outputs' window instead. This run is
``make signoff`` on the work tree of commit 0a2a9ca, after the flow changes
below, with the build redone from synthesis. It took 23 minutes.

OCC registers
-------------

With the exemption taken out, the clock report fails on the run 016
database: ``core_clk/occ`` spreads by 0.902 ns and ``req_clk/occ`` by
0.900 ns at the slow corner, in every mode. The two falling-edge select
flops of each OCC sit behind the pad's falling edge, which comes about
0.9 ns after the rising one. The clock step now buffers the six rising-edge
registers on each clock pad's root net, one buffer a round, until the gap is
under 0.1 ns, as it already did for the object receiver::

  clock balance: 6 early branches of _00540_ 0.893 ns ahead, buffered
  ...
  clock balance: 1 early branches of _00540_ 0.201 ns ahead, buffered

Reset trees
-----------

Global placement's timing repair and the later repair steps had strung the
core reset on buffers of their own, up to 18 deep. After global placement the
flow now builds a tree for each reset net with more than eight sinks: groups
of at most eight by place, each level within twice the span of the one
below, the last buffer by the synchronizer. Tree buffers and nets are held,
because repair took the buffers for spares and buffered the reset nets
against crosstalk, which no limit of the design asks for. Global placement
keeps none of its repairs in the netlist now. ``make reset-report`` fails
on the run 016 database on all five synchronized nets.

Request window
--------------

The delay cells and the nets that they drive are held, placed in a row at
their pads, and rejoined to their registers where placement repair, timed
with ideal clocks, had put inverters ahead of them. The flow's hold repair
leaves the request outputs to the delay line: in its two-corner sessions it
padded 16 of the 18 outputs, although one corner at a time gives them 0.48 ns
of hold slack. ``make request-window`` then showed that six cells give only
1.50 ns at the fast corner against 1.45 to 1.53 ns needed, so the delay line
was lengthened to eight cells in the RTL, with the derivation in the design
plan under *Request output delay*. The flow's checks count request outputs
that do not reach their pad through their own eight cells: 18 on the run 016
database, 0 here.

Result
------

::

  PASS  slack        63 of 63 items passed, 58 s
  PASS  mutants      2 of 2 items passed, 282 s
  PASS  drc          3 of 3 items passed, 816 s
  PASS  lvs          28 of 28 items passed, 1020 s
  FAIL  record       22 of 24 items passed, 0 s
          fail power_mw: 18.051, recorded as 17.642 (within 0.353)
          fail setup_slack_ns: 0.46593, recorded as 0.20511 (within 0.166)
  SIGNOFF FAIL padma_rrc (not signed off): 29 passed; failed: record

  signoff: flow-checks passed
  signoff: clock-report passed
  signoff: reset-report passed
  signoff: occ-sim passed
  signoff: scan-sim passed
  signoff: reset-x passed
  signoff: idle-power passed
  7 passed, 1 failed

Every check but the record passes. The record fails because two figures
moved beyond their tolerance, and the release run writes them anew.

=====================================================  ===============  ===============
figure                                                 run 016          run 017
=====================================================  ===============  ===============
OCC register skew, core_clk and req_clk, slow          0.902, 0.900 ns  0.075, 0.075 ns
OCC register skew, core_clk and req_clk, fast          0.597, 0.593 ns  0.251, 0.246 ns
core reset: buffers on the way, depth                  689 repair, 2-18 648 tree, 5
core reset arrival at the sinks, slow                  3.09-7.62 ns     3.59-4.24 ns
core reset recovery and removal slack, slow            +2.54, +0.71 ns  +5.87, +1.32 ns
core reset recovery and removal slack, fast            +5.77, +0.27 ns  +7.13, +0.51 ns
request outputs off their designed cells               18               0
request outputs, worst setup (slow) and hold (fast)    +0.278, +0.514   +0.462, +0.471
setup slack, all paths (slow)                          +0.205 ns        +0.466 ns
hold slack, all paths (fast)                           +0.020 ns        +0.024 ns
power (workload)                                       17.64 mW         18.05 mW
placed cells (sign-off's count)                        47,547           47,086
idle / sustained power                                 3.97%            3.83%
=====================================================  ===============  ===============

The reset and request-window figures of run 016 come from the same reports
run on its database. Power rose by 0.41 mW with the 648 tree buffers and the
36 more delay cells.
