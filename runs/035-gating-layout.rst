Run 035: release 3.0's layout on release 2.0's floorplan
=========================================================

``make gating-gds`` lays out release 3.0's RTL (run 034) with the release's
stages and the derivative's settings, plus the level's own
(``flow/padma_rrc64_power/setup.tcl``). Die, pads, macros, floorplan, spare
groups and density are release 2.0's. The run in the work tree at commit
d83b8e7 made the layout that run 036 signs off, on 8 threads. Synthesis took
about 10 s, floorplan to placement 30 s, the clock stage a minute, routing
under a minute, and the GDS 15 minutes, nearly all of it fill.

Clock stage
-----------

Two things had to change before the gated trees built and met the limits.

* The tree builder stopped on ``core_clk`` or ``req_clk`` once the gates
  were in, reporting that the tree does not reach its root, and the
  stage's fallback of run 028 stopped the same way. Balanced without the
  data paths (``tree_timing 0`` on this level) it builds every tree, and
  repair takes up the timing afterwards. Why the timing-driven build stops
  was not found.
* Moving every gate to the middle of its registers made ``core_clk``'s
  insertion 3.91 ns at the clock stage, over the 3.5 ns limit, because most
  gated groups spread over hundreds of microns. The stage now moves a gate
  only when global placement left it more than 40 um outside the box of
  its registers. In this run 149 gates lie inside their box, 226 within 40
  um, and 22 were moved, by up to 410 um.

Every gate drives a buffer tree, 2,896 buffers in all, with at most 8 sinks
on a leaf net (``make gating-gated-trees``: 248 of 248 pass). No gate was
left bare by the tree builder, so the stage's leaf buffer for a bare gate
was not needed here. The check fails on the placement ("no buffer tree")
and on a copy of the clock stage's DEF with one tree buffer removed
(``make gating-gated-trees-trial``). Hold repair added 638 buffers at the
clock stage, against 547 in release 2.0.

=====================================  ==================  ==================
clock report, routed, slow corner      release 2.1         release 3.0
=====================================  ==================  ==================
core_clk insertion, last sink          2.545 ns            3.020 ns
core_clk skew                          0.357 ns            0.389 ns
core_clk sinks behind register gates   0                   7,160 of 7,770
req_clk sinks behind register gates    0                   103 of 160
gating check, worst setup and hold                         +2.540 ns (slow),
                                                           +0.255 ns (fast)
=====================================  ==================  ==================

Gated and ungated sinks of ``core_clk`` arrive in the same window (2.641 to
2.900 ns and 2.631 to 3.020 ns at the slow corner), so they are balanced
together.

Routing
-------

Global routing ends with 75 tracks of overflow on 64 edges, against 1 in
release 2.0, mostly on Metal2 in the channel between bitmap banks 0 and 1,
where the bitmap engine's gated trees and enables cross. Detailed routing
ends with no violation. A first layout with the route repair's usual 15% of
slew and capacitance in hand failed sign-off's electrical check on three
pins in that channel (a slew of 2.81 ns against 2.507 ns, and 307.9 fF
against 300 fF), because the detailed routes there come out longer than
the global ones. This level keeps 25% in hand, and the check passes.

The gated trees add clock wiring on Metal4 over the scoreboard and the
configuration registers, where the coarse fill left one 800 um window at
24.5% of Metal4, under the 25% rule. Metal4 therefore gets the fine fill
too on this level.

Power before routing
--------------------

``make place-power`` and ``make cts-power`` run the workload on each
stage's netlist and read power in OpenROAD's timer over the sustained
window, with wires estimated from placement:

==============================  ==========  ==========  ==============  ==========
stage                           clock (mW)  seq. (mW)   combin. (mW)    total (mW)
==============================  ==========  ==========  ==============  ==========
release 2.0, after the tree     11.144      41.361      1.908           54.412
release 3.0, placement          1.632       10.496      1.889           14.016
release 3.0, after the tree     5.122       10.424      1.949           17.496
==============================  ==========  ==========  ==============  ==========

Run 033 showed that the estimated clock wires come out about 4 mW below
the extracted ones on a tree of release 2.1's size, so the figure after the
tree pointed to about 20 mW routed, against the 35.0 mW bar. The register
gates take 0.59 mW of it.

Not done
--------

* The overflow in the bitmap channel is left, since detailed routing
  closes it.
* The rule inside the tree builder that stops its timing-driven build is
  unknown.
