Run 020: release 2.0, the 64-link derivative's floorplan and first sign-off
==========================================================================

Release 2.0 serves 64 links on release 1.x's die, pad ring and SRAMs. Its
sources are release 1.0's RTL in a copy under ``build/padma_rrc64/src`` with
release 1.1's CRC patches and ``derivative/links64.patch``, which sets
``LINKS`` to 64 in the top. No other RTL change was needed: the scoreboard,
the configuration and the arbiter are already sized for 64 links. Synthesis
gives 42,320 cells (release 1.0: 39,249), and sign-off counts 41,064 logic
cells against the planned 41,000.

This record covers the layout trials that chose the floorplan, and the
derivative's first sign-off runs. The layout runs release 1.x's stages with
``flow/padma_rrc64/setup.tcl`` over them, and every stage from floorplan to
routed database takes about a minute on 8 threads, so each plan was judged
at global route and then routed.

Release 1.x's plan at 64 links
------------------------------

With release 1.x's floorplan, the 64-link netlist routes with +0.473 ns setup
and +0.030 ns hold in the flow, and global route ends 76 tracks over the
reserve (release 1.0: 1,299). The hot spots are again the 60 um gaps between
the bitmap banks, where the scoreboard and the lookup reach the merge channel
from above and below. The worst edge, at (1173.6, 1519.2) um in the gap
between banks 0 and 1, holds 15 vertical tracks against a capacity of 12.

The logic sat in the upper two thirds, as in release 1.0. Lowering the
placement density to 0.45 on this plan spread the scoreboard below the lower
row, and its wires to the channel then crowded the gaps of that row: 3,857
tracks over the reserve, with wire demand up from 436,060 to 516,971.

The new plan
------------

The cause is the channel's only openings. Release 1.x's block is centred, so
logic above and below must reach the channel through the gaps between banks,
and the packet FIFO closes the east end of the lower row. We moved the
bitmap block into the south-west corner with 100 um between the bank
columns, so that nothing lies below it and the channel's east end opens onto
the scoreboard, and moved the packet FIFO to the south-east corner, mirrored
with its pins up. The top row stays. The placement density went to 0.45, and
the soft blockage behind the lower row is no longer needed.

=====================================================  ==========  ========  ========
plan                                                   overflow    setup     hold
                                                       (tracks)    (ns)      (ns)
=====================================================  ==========  ========  ========
release 1.x plan, density 0.6                          76          +0.473    +0.030
release 1.x plan, density 0.45                         3,857       +0.290    +0.070
block in the west, channel at 1300, density 0.6        1           +0.422    +0.075
block in the south-west corner, density 0.6            6           +0.362    +0.074
block in the south-west corner, density 0.5            2           +0.527    +0.046
block in the south-west corner, density 0.45 (chosen)  1           +0.506    +0.061
chosen, 140 um between the columns, density 0.5        4           +0.436    +0.059
chosen, 180 um channel                                 6           +0.367    +0.066
chosen, 60 um west of the block                        6           +0.517    +0.086
chosen, soft blockages over the column gaps            2           +0.446    +0.064
chosen, packet FIFO on the east edge at mid height     13          +0.440    +0.048
chosen, density 0.40                                   8           +0.420    +0.072
=====================================================  ==========  ========  ========

Overflow is over the routing reserve at global route, slack the flow's after
detailed route at the slow corner. With the west block at mid height the
logic still filled only the upper two thirds, so the block went to the
corner. The chosen plan leaves 1 track over the reserve on one Metal2 edge,
at the mouth of the gap between banks 0 and 1 where channel wires turn
north: 18 vertical tracks against a capacity of 17 at (1101.6, 770.4) um.

The variants that followed each moved the last edge rather than removing it
(the slot table's read muxes and the region banks' pins took it), so the
plan stands with 1 track over the reserve, against 1,299 in release 1.0.
Detailed routing ends with 0 violations.

Free area shows the logic spread over the core. In release 1.0 the lower
band was 83 to 96% free and the middle band 16 to 33%. In release 2.0 the
middle band is 63 to 72% free and every band holds logic. The lower west and
centre regions are 16 and 17% free because the bitmap banks fill them.

Spare cells
-----------

``flow/padma_rrc64/spares.tcl`` runs in the scan stage, after the swap. It
places groups on a 7 x 6 grid with 150 um margins, each in one row and
fixed, and skips grid points inside macros: 37 groups of ten gates, one
``sg13g2_sdfrbp_1`` and four ties, 407 logic cells (1.0% of 41,064). The
flop's clock is the core idle gate's output, its scan enable is ``scan_en``,
its data input is tied low and its reset high. Stitching puts the spare
flops into the four core chains by location (1,908, 1,908, 1,908 and 1,906
flops).

The first sign-off found the ties' nets named like the tie cells, which
the netlist reader refused (``Cannot add cell `\spare_0_0_tie_high'
because a signal with the same name was already created``), so the nets are
now ``spare_*_one`` and ``spare_*_zero_*``. With that, structure, equiv, rtl,
crossings, parasitics and gatesim pass. The structure check reports none of
the spare gates' constant outputs, and an ``[[allow]]`` entry for them
failed as ``names that match no finding``. The configuration lists them as
comments instead.

Five of the 19 trial placements that reached the clock tree stage stopped in
the tree builder, which reported that the scan clock's tree did not reach its
root: routability-driven placement, 140 um column gaps at 0.45, spare grids
with 250 um margins at 0.45 and 0.5, and one without spare cells. The scan
clock's four sinks sat in the same places in failing and passing runs. The
chosen placement builds its trees, and the flow repeats it exactly. We did
not find the cause, and a change of placement can bring it back.

Density fill
------------

The first full sign-off of the routed derivative failed DRC on density::

  fail rule/M2Fil.h: 1 of 'Min. Metal2 and Metal2:filler coverage ratio for
    any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 1600.00)
  fail rule/M3Fil.h: 1 of '... Metal3 ...' at (1600.00, 1600.00)

The north-east window holds logic and little else. Its logic tiles carry
about 20% drawn Metal2 and leave little room for 3 um fill squares, where
release 1.0's windows each held SRAMs or empty rows. Moving the packet FIFO
into that window (24.9%) or placing at 0.40 (25.3%, 8 tracks over the
reserve) did not fix the cause. ``fill.py --fine`` adds the 1 um squares
again on three shifted grids, and the derivative uses it on Metal2 and
Metal3. Release 1.x's fill takes no option and is unchanged.

=======  =================  ================
layer    window minimum     with fine fill
=======  =================  ================
Metal2   24.69%             26.98%
Metal3   24.41%             28.51%
=======  =================  ================

Sign-off's DRC and LVS then pass.

Results
-------

The second full sign-off, before the fine fill, passed every check but DRC
and record (no row in ``runs/signoff.csv`` yet). The DRC and LVS run after the
fine fill passed. For the routed derivative:

=================================  ===================  ==========================
figure                             release 1.0 (018)    release 2.0 (this run)
=================================  ===================  ==========================
logic cells, placed cells          37,738, 47,086       41,064, 51,430
standard-cell area                 849,321 um2          910,457 um2
utilization                        42.8%                44.3%
setup, hold (sign-off, worst)      +0.466, +0.024 ns    +0.517, +0.044 ns
global-route overflow (reserve)    1,299                1
core_clk insertion, skew (slow)    2.723, 0.374 ns      2.545, 0.357 ns
idle against sustained power       3.83%                3.82% (1.53 of 40.11 mW)
power (sign-off, whole workload)   18.05 mW             17.67 mW
IR drop                            0.24%                0.24%
=================================  ===================  ==========================

The wide fanouts of the requirements' risk list meet with margin at the slow
corner (``make derivative-wide-paths``), so nothing was done to them::

  slow  arbiter stage one    64 registers  setup   2.746 ns  hold   0.775 ns
  slow  arbiter stage two     7 registers  setup   4.888 ns  hold   0.684 ns
  slow  priority mask        64 registers  setup   2.682 ns  hold   0.688 ns
  slow  throttle OR           2 registers  setup   2.307 ns  hold   1.085 ns

The chip's worst setup paths end at the SRAMs' inputs, as in release 1.0:
the scoreboard's write data into the packet FIFO (+0.117 ns in the flow) and
the configuration's entry data into region bank A (+0.159 ns).

The project's own checks pass on the derivative: flow checks, clock and
reset reports, OCC, scan shift (six chains, spare flops in), four-state reset
and idle power. The equivalence proof of the placed netlist, spare cells in,
ends ``EQUIVALENT``. ``make handoff RELEASE=2.0`` builds and reads back every
view, and the pinout equals ``doc/pinout.rst``.

Not run or still open here: the whole ``make signoff`` on a clean clone
(run 021), the kit's extra DRC rules (left out above 10,000 cells, as for
release 1.x), and glitch power.
