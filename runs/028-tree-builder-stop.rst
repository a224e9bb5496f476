Run 028: the tree builder's stop on scan_clk
=============================================

In run 020, five of the 19 trial placements of the 64-link derivative
stopped in the clock stage on the scan clock, and the cause was not found.
This run recreates those placements from committed settings, reads the stop,
and mends it in the clock stage without changing the released layouts. It
ran in the work tree at commits 9567a09 and 40a4d7b, eight threads per
layout run.

Trials from committed settings
------------------------------

Each file in ``flow/padma_rrc64/trials/`` is sourced after the derivative's
settings and gives the trial its own folder in ``build/trials/``. ``make
cts-trial TRIAL=NAME`` (or ``place-trial``, ``route-trial``) runs the
release's stages there from the derivative's netlist, and ``make trials``
routes all five and writes ``build/trials/summary.txt``.

=====================  =========================================================
trial                  settings over release 2.0's
=====================  =========================================================
gap140                 140 um between the bitmap bank columns, density 0.45
no_spares              no spare cells
routability            routability-driven placement aiming at 0.8 of capacity
spares250              spare grid with 250 um margins, density 0.45
spares250_density050   spare grid with 250 um margins, density 0.5
=====================  =========================================================

Routability-driven placement needed a new placement setting
(``place_routability_driven``, off by default). With the placer's default
target it placed exactly as the release did, and the trial aims at 0.8 of
the routing capacity instead. With the clock stage of release 2.0 all five
trials stop. At the stop the tree builder's log warns that the scan_clk net
gets no tree of its own because it leads to a pad, and then ends with the
error that the scan_clk tree does not reach its root.

What differs on the scan clock's path
-------------------------------------

Between the no_spares trial and release 2.0's database the scan clock's
path is the same: the pad, then the two OCCs' scan gates and the two clock
muxes, with the same cells, masters and dont_touch flags, and pad-net
positions within a few microns. In the passing tree the builder hangs the
core OCC's scan gate straight on the pad net and delays the other three
sinks by 2, 12 and 20 inverters to balance them against the trees behind
them (about 3 ns for core_clk and 1.2 ns for sclk).

The stop comes from that balancing. It goes away with the tree builder's
insertion-delay balancing or timing turned off, and it needs both clock-root
gathers of the stage (``gather_at_pad``): with either alone the trial
passes. It is very sensitive to the placement. Moving any one of about ten
gathered cells back to its placed spot, changing the inverter list, or
cutting one of three of the four scan_clk sinks each lets it pass. Clearing
dont_touch, removing the test-mode constants or widening the skew limit from
0.25 to 2 ns does not. When it stops, the tree builder leaves the database
as it was. At a routability target of 0.6, or without the gathers, the same
stop named core_clk or obj_clk, each of which feeds a gate or mux that
scan_clk shares. The rule inside the tree builder that gives up on these
placements was not found.

The fix
-------

The clock stage (``flow/padma_rrc/cts.tcl``) now catches the stop, skips the
scan pad's net with ``set_cts_config -skip_nets`` and builds the trees
again. The four scan_clk sinks then stay on the pad's net unbalanced, and
hold repair in the test modes takes up their skew. A second stop ends the
stage. The released levels never stop, so the catch never runs for them.
Releases 1.0 and 2.0 were placed, clocked, routed and finished again with
the new stage, and ``cmp`` found ``3_place.def``, ``4_cts.def``,
``5_route.def`` and ``6_final.def`` of both byte-identical to run 026's.
The release run rebuilds every level, and the GDS digests and comparison
steps show the same.

All five trials, rerun with ``make trials`` on the committed stage (``rebuilt``
means that the stage built the trees again without scan_clk's)::

  trial                  cts      core_clk (ps)          scan_clk (ps)          cts slack      grt slack      route slack    overflow  drc
  gap140                 rebuilt  2150.1-2697.7/547.6    429.9-698.8/268.8      0.244/0.101    0.361/0.100    0.297/0.047    1         0
  no_spares              rebuilt  2197.4-2890.5/693.1    418.1-686.7/268.6      0.332/0.100    0.487/0.100    0.494/0.047    8         0
  routability            rebuilt  2410.2-2899.9/489.8    439.5-702.0/262.5      0.249/0.100    0.356/0.100    0.318/0.041    3         0
  spares250              rebuilt  2262.7-2784.4/521.7    418.9-683.9/265.0      0.308/0.101    0.405/0.100    0.378/0.068    5         0
  spares250_density050   rebuilt  2265.3-2976.7/711.4    407.8-671.9/264.1      0.257/0.101    0.403/0.100    0.389/0.026    8         0

Latency is the tree builder's range and skew in ps, slack setup and hold in
ns from the flow's reports. Release 2.0 reads 2274-3039/765 ps for core_clk
and +0.506/+0.061 ns routed. For the trials the scan_clk figures are the
spread at the four sinks on the unbuffered pad net. Every trial routes with
0 violations. A trial takes about 15 s to the clock stage and a minute to
the routed database.

Not done
--------

* The stop's own condition inside the tree builder is not known, so the
  stage reacts to the stop rather than avoiding it. If another clock stops,
  skipping scan_clk does not help, and the second build stops too.
* With scan_clk unbalanced, the clock stage adds 627 to 709 hold buffers,
  against 547 in release 2.0, and test-mode hold falls to +0.026 ns in one
  trial. Global route ends up to 8 tracks over the reserve, against 1.
* No trial was signed off.
