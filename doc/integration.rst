===========================
Padma-RRC integration notes
===========================

Padma-RRC is a complete die with its pad ring, so integration means placing
it in a package and on the board rather than inside another design. These
notes give what the hand-off views contain, what was read back from them,
and what the chip needs from the board.


Hand-off views
==============

``make handoff`` builds every view from a clean checkout, the layout
included, into the ``handoff`` folder of the release's build. Its
``MANIFEST`` names the release on its first line, then the command and the
inputs of each file. ``RELEASE`` selects the release, and only 1.4, 2.4 and
3.2 are accepted:

==============================  ============================  ======================================
command                         chip                          views in
==============================  ============================  ======================================
``make handoff RELEASE=1.4``    48 links (the default)        ``build/padma_rrc/handoff``
``make handoff RELEASE=2.4``    64 links, throttle while      ``build/padma_rrc64/handoff``
                                every slot is taken
``make handoff RELEASE=3.2``    release 2.4 with register     ``build/padma_rrc64_power/handoff``,
                                clock gates                   after release 2.4's views
==============================  ============================  ======================================

Each release is laid out anew from its own sources on release 1.0's die,
with release 1.0's pad order and one pad ring for all three, and each
pinout must equal the committed *Padma-RRC pinout*. Release 1.4 serves 48
links. Release 2.4 serves 64 and also raises ``req_throttle`` while every
slot is taken (*64-link chip*). Release 3.2 is release 2.4 at the pins,
cycle by cycle, with register clock gates (*Clock-gated chip*), and its
hand-off fails unless its LEF and pinout equal release 2.4's. The other
views (GDS, Liberty models, netlists, SPEF and written SDC) are each
release's own. What the three change against earlier releases is under
*Releases 1.4, 2.4 and 3.2*. The views of releases 1.0 to 3.0 are built at
commit 8978156, and those of releases 1.3, 2.3 and 3.1 at commit 33c86b3.

========  ============================================================  ========================================
view      contents                                                      use
========  ============================================================  ========================================
GDS       the merged layout with pad ring, seal ring and density fill   tape-out, package bond diagram
LEF       an abstract of the die with its pins                          package and board planning
pinout    every pad with its port or supply, direction, function,       bond diagram, package and board
          edge, position, bond-pad centre, pad cell and IO supply
          group (``padma_rrc.pinout.csv`` and *Padma-RRC pinout*)
Liberty   the die as one cell at the slow, typical and fast corners,    timing against the board
          with IOVDD and IOVSS at the pad supply of each corner
netlist   the routed netlist with scan chains, flat, and a copy with    simulation, equivalence
          supply connections
SPEF      one file for each sign-off corner: max RC (slow), nominal     timing and power analysis
          (typical) and min RC (fast)
SDC       one file per mode (``func``, ``shift``, ``capture``), as      timing of the die and the tester program
          written and as seen with the clock trees built
========  ============================================================  ========================================

The test modes are described in *Padma-RRC OCC test mode*, which the tester
program follows.

The pinout is written from the routed database, and ``make handoff`` fails if
it differs from the pad order of each edge in the design plan under *Pad ring
and die*. Pad names are the port names of the interface specification. The
IO supply group of a pad is the IOVDD/IOVSS pair nearest to it along its
edge. On the east edge the three pairs serve 3, 7 and 9 outputs, so the
design plan's one pair for about every six outputs holds on average only.

Each Liberty model is written in functional mode, in a session that loads
only its own corner and that corner's SPEF. It gives VDD the core supply and
IOVDD the pad supply of its corner (1.08 V and 3.0 V slow, 1.2 V and 3.3 V
typical, 1.32 V and 3.6 V fast) and relates every port to IOVDD and IOVSS.
The layout tool writes IOVDD at the core supply's value, so the hand-off step
corrects the voltage map and says so in the library's comment. The model
leaves out the SDC's exceptions that use ``-through`` or ``-to`` (the false
paths to ``scan_out`` among them), so it can be tighter than sign-off timing.

Sign-off extracts once with the kit's nominal rules and the technology LEF's
via resistances, and takes max RC and min RC as that capacitance times 1.12
and 0.88, with resistance unchanged. ``padma_rrc.slow.spef``,
``padma_rrc.typ.spef`` and ``padma_rrc.fast.spef`` follow that recipe with
the layout tool's extractor, whose capacitance on the run 016 layout was
2.6% above sign-off's own and whose resistance was within 0.5%. ``padma_rrc.spef`` is the
layout flow's own nominal extraction, which takes via resistance at a tenth of
the LEF's value. No SPEF includes the density fill, which is in the GDS only.


Read-back
=========

``make handoff`` reads each view back once and stops on a failure:

* GDS and LEF in KLayout's readers: one top cell ``padma_rrc``, a 2800 um
  square outline in both, and a LEF pin for every port of the netlist.
* Each Liberty model in the timer: one cell with the design's ports, the four
  supply pins and the pad library's voltages at its corner.
* Each mode's written SDC in the timer, against the hand-off netlist and the
  slow and the fast SPEF: worst slack and the parasitics' coverage go to
  ``readback.MODE.CORNER.txt``. In release 1.0's release run (run 018) the
  drivers without parasitics were 202 SRAM data outputs that drive no load.
* The pinout against the design plan's pad order.

Not read back: the Liberty models are not timed against a board netlist, and
the supply netlist (``padma_rrc.pg.v``) is not simulated.


Supplies
========

============  =======  =========================================================
supply        value    pads
============  =======  =========================================================
VDD, VSS      1.2 V    one pair on each edge
IOVDD, IOVSS  3.3 V    one pair on the west, north and south edges, three pairs
                       on the east edge
============  =======  =========================================================

Every supply pad must be bonded and decoupled on the board, the three east
IO pairs above all, since they carry the request bus's switching current
into 10 pF. The design asks for no order between the two supplies, but
``rst_n`` must stay low until both are stable.


Clocks
======

==========  ============  ===============================  =========================================
clock       frequency     source                           notes
==========  ============  ===============================  =========================================
core_clk    120.24 MHz    board jitter cleaner             three times the bunch clock
req_clk     80.16 MHz     board jitter cleaner             forwarded as ``req_clk_out``
obj_clk     40.08 MHz     trigger processor, with the      edge-aligned DDR, must run continuously
                          object bus                       while ``rst_n`` is high
sclk        up to 10 MHz  SPI master                       runs only inside frames
scan_clk    up to 25 MHz  tester                           tied low on the board
==========  ============  ===============================  =========================================

The clocks need no phase relation to each other.


Reset and start-up
==================

#. Hold ``rst_n`` low while the supplies ramp, and start ``core_clk``,
   ``req_clk`` and ``obj_clk``. Each domain's reset is released through its
   own synchronizer, so these clocks must run while ``rst_n`` rises. ``sclk``
   need not run.
#. Raise ``rst_n``. ``req_clk_out`` starts about three ``req_clk`` cycles
   later. It stops whenever ``rst_n`` is low, so a receiver must not rely on
   it during a chip reset.
#. The first SPI frame may start 1 us after ``rst_n`` rises.
#. The chip clears its region and bitmap banks and holds ``req_throttle``
   high until the clear ends. ``req_throttle`` falls within 4 ``req_clk``
   cycles plus 8 core cycles of the end of the clear, about 512 core cycles
   (4.3 us) after the release, with no SPI frame or object word needed. The
   trigger processor should send objects only after ``req_throttle`` has
   fallen.
#. Configure the chip before the trigger processor sends objects. Read
   ``LINKS_CFG`` and write ``DRAIN`` for every link below it, together with
   the other registers and the region entries, in the order that the design
   plan gives under *Resets* (configuration after ``rst_n``).


Request bus at the pads
=======================

The receiver samples ``req_data``, ``req_valid`` and ``req_throttle`` on the
rising edge of ``req_clk_out``. At the chip's pins each value is stable from
5.6 ns before that edge to 1.0 ns after it, with 10 pF on every output and
on ``req_clk_out``. The traces must be matched in length to ``req_clk_out``
so that the window holds at the receiver. Inside the chip every output passes
eight delay cells, which carry the hold at the fast corner (design plan,
*Request output delay*).

The receiver must restart its word count whenever ``req_valid`` is low, and
it needs no copy of the credit scheme: the chip never sends a link more
requests than its derandomizer holds, as long as ``DEPTH`` and the ``DRAIN``
of every link below ``LINKS_CFG`` are programmed to match the front ends. The one exception is a soft reset of the
request domain. A packet that left in the few core cycles before it gets its
credit back at once, so the front end can receive one request more than it
holds. Software should therefore reset the request domain only while the
request bus is idle, or reset the front ends as well.


Other board assumptions
=======================

===================================  =============================================================================================
item                                 assumption
===================================  =============================================================================================
``spi_miso`` load                    10 pF
``scan_out`` load                    10 pF (tester channel)
input transition at every input pad  0.5 ns
object bus                           edge-aligned DDR. Each half changes 1.5 ns to 6.2 ns after its ``obj_clk`` edge at the pads
                                     and holds until 1.5 ns after the next edge
SPI master                           mode 0, samples ``spi_miso`` on the rising edge, changes ``spi_mosi`` after the falling edge
===================================  =============================================================================================

The 4 mA pads of ``spi_miso`` and ``scan_out`` are timed for 10 pF because
their delay tables end there. A heavier trace needs a buffer on the board.


Test pins on the board
======================

``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in[5:0]`` must be tied low
on the board, and ``scan_out[5:0]`` left open or taken to test points. With
``test_mode`` low the clock controllers pass the functional clocks unbroken
and the soft-reset bits act.


Releases 1.4, 2.4 and 3.2
=========================

Releases 1.4, 2.4 and 3.2 have the function, sources, ports, pad order,
timing budgets, register map and reset values of releases 1.3, 2.3 and 3.1.
They are laid out again with a 1 um IO filler beside every supply pad
(*Padma-RRC design plan*, *Pad ring and die*). In releases 1.3,
2.3 and 3.1 the east edge's 27 pads abutted, and where each of its three
IOVDD pads met its IOVSS pad the kit's contact space rule (Cnt.b) was
broken: their GDS are not for tape-out. The bond pads of releases 1.4, 2.4
and 3.2 stand 6.5 um further out than before, and along the edges they
moved by up to 15.5 um (north and west edges), 12.5 um (south) and 6.5 um
(east), so the package bond diagram takes its centres from the new
*Padma-RRC pinout*. The pad pitch on the east edge is 80 or 81 um, and the
bond pads there stand 10 or 11 um apart.

Releases 1.3 and later carry three fixes over the releases before them, and
they show at the pins and registers as follows:

============================  ==============================================  ==========================================
case                          releases 1.3 and later                          earlier releases
============================  ==============================================  ==========================================
packet FIFO full              a packet starts only while the scoreboard's     a link's credit could be lost for good
                              list of queued links holds fewer than 128, so   (the 48-link chip then held
                              no packet is lost and every link's credit       ``req_throttle`` high) or another link's
                              returns one drain time after its own packet     returned early
``req_throttle`` after        falls within 4 ``req_clk`` cycles plus 8 core   stayed high until an SPI frame or an
``rst_n``                     cycles of the end of the bank clear             object word woke the core
``IGNORED_LINK``, 48 links    a bank A and a bank B entry of one region with  counted two
                              one link at or above ``LINKS`` count one
============================  ==============================================  ==========================================

The trigger processor may therefore rely on ``req_throttle`` falling after
``rst_n`` without any SPI access (*Reset and start-up*), and a full packet
FIFO now only holds the scoreboard back until the request bus has drained
it.


Later changes and free area
===========================

The base layers of the 48-link chip (release 1.x) hold no spare cells, so
any later fix of the logic changes the base layers, and a change in the
metal layers alone is possible only where the netlist already holds the
needed gate. Release 1.1 was such a fix. Its CRC change inverts two CRC
bits, and its ECO swapped the last XNOR of each bit's tree for an XOR of the
same footprint, in place. Releases 1.3 and 1.4 are new layouts that take the
change from the RTL.

A later ECO can place new cells on the sites that fill cells hold now.
Summed over a 3 x 3 grid of the core (regions of about 680 um square, macros
included in each region's area), release 1.1's layout, whose floorplan and
placement settings release 1.4 keeps, gave:

======  ========  =========  ================  =============
band    column    free um2   of region's area  fill_8 sites
======  ========  =========  ================  =============
upper   west        147,629  32.0%              7,929
upper   centre      157,412  34.1%              8,974
upper   east        212,278  46.0%             13,069
middle  west         90,096  19.5%              5,692
middle  centre       75,949  16.4%              4,760
middle  east        151,604  32.8%              9,216
lower   west        443,784  96.1%             30,368
lower   centre      425,600  92.2%             28,940
lower   east        382,722  82.9%             25,483
======  ========  =========  ================  =============

The lower third of the core is almost empty, because placement keeps the
logic near the macros that it serves. The middle band, which holds the
bitmap banks' merge channel, the slot table and the scoreboard, has the
least room, about 76,000 um2 in its centre region, spread over many short
gaps between the cells. A fix there that needs more should take cells from
the lower band and accept the longer wires, or add spare cells in a later
base-layer revision.


64-link chip
============

The 64-link chip (releases 2.x and 3.x, handed off as releases 2.4 and 3.2)
serves 64 links on the 48-link chip's die, pad ring, pad order and pinout, with
the same supplies, clocks, modes, timing budgets and board loads, and with
the packet CRC start 0xFF. A board built for release 1.x takes it without
change. That is all that drop-in means here.
The board, its pads, timing and loads stay, but a release 1.x configuration
is not enough.

Configuration
-------------

``LINKS_CFG`` reads 64 (0x0040) on the 64-link chip, and links 48 to 63 are
served. A release 1.x configuration needs two changes:

* ``DRAIN`` must be written for links 48 to 63 at least, and better for
  every link below ``LINKS_CFG``, before traffic. At its reset value a
  link's drain time is one crossing, so its credit returns almost at once,
  it hardly ever throttles and its front end can be sent more requests than
  it holds.
* Region entries that name links 48 to 63 now make packets. In release 1.x
  their updates are dropped and counted in ``IGNORED_LINK``, which stays 0
  on the 64-link chip. An entry that should make no packet must be written
  invalid.

The configuration sequence in the design plan (*Resets*, configuration after
``rst_n``) takes the link count from ``LINKS_CFG`` and serves every release.
The derivative's testbench fails any phase that starts with a ``DRAIN`` below
``LINKS_CFG`` not written since ``rst_n``.

Spare cells and free area
-------------------------

The base layers of the 64-link chip hold 37 groups of spare cells, so that
a later fix of the logic can be made in the metal layers alone. In releases
2.3 and later every spare cell is unused. Each group
stands in one row and holds ten gates with their inputs tied low, one scan
flop with reset, three tie-low cells and one tie-high cell (design plan,
*Spare cells of the 64-link chip*). The cells are fixed and named
``spare_<row>_<column>_<kind>``, and the flow lists every group with its
coordinates in ``reports/2_2_spares.rpt`` of the release's build
(``build/padma_rrc64`` for release 2.4).

=================  =====  =====================================
cell               count  use in a group
=================  =====  =====================================
sg13g2_inv_2       37     gate
sg13g2_buf_2       37     gate
sg13g2_nand2_2     37     gate
sg13g2_nor2_2      37     gate
sg13g2_and2_2      37     gate
sg13g2_or2_2       37     gate
sg13g2_xor2_1      37     gate
sg13g2_mux2_2      37     gate
sg13g2_a21oi_2     37     gate
sg13g2_o21ai_1     37     gate
sg13g2_sdfrbp_1    37     scan flop with reset
sg13g2_tielo       111    inputs of the gates and the flop's D
sg13g2_tiehi       37     the flop's ``RESET_B``
=================  =====  =====================================

A metal-only fix takes the nearest group that holds the gates it needs. It
cuts a gate's inputs from the group's tie-low net, connects them to the
logic and routes the gate's output to its loads, in the metal layers and
vias only. Gates left unused keep their tied inputs.

The spare flops are clocked by the core's gated clock, the output of the
core idle gate, and the clock tree balances them with the core flops, so a
fix in the core domain can use one without a new clock wire. A fix in
another clock domain has to bring its own clock. Each spare flop is also
stitched by location into one of the four core scan chains, its ``Q``
driving the next flop's scan input. A fix that uses a flop must keep that
chain, taking ``Q`` to its new loads as well, or re-stitch the chain around
the flop and give the tester program the new chain length (*Padma-RRC OCC
test mode*). The flop's ``RESET_B`` is tied high, so a fix that needs the
flop reset moves that pin to a core reset net.

A fix that needs more than the spare cells can place new cells where fill
cells stand, which changes the base layers. ``make derivative-free-area``
sums release 2.4's fill-cell area over the same 3 x 3 grid of the core as
for the 48-link chip above. The spare groups are counted over the same
regions (the spares report names the bands north, middle and south).
Release 2.0's layout, on the same floorplan, gave:

======  ========  ============  =========  ================  =============
band    column    spare groups  free um2   of region's area  fill_8 sites
======  ========  ============  =========  ================  =============
upper   west      4               253,985  55.0%              16,257
upper   centre    6               197,058  42.7%              11,418
upper   east      4               280,650  60.8%              18,222
middle  west      4               333,971  72.3%              20,739
middle  centre    6               291,815  63.2%              17,813
middle  east      4               304,676  66.0%              18,676
lower   west      2                77,807  16.9%               5,116
lower   centre    3                71,770  15.5%               4,231
lower   east      4               216,004  46.8%              14,138
total             37            2,027,737  48.8%             126,610
======  ========  ============  =========  ================  =============

The logic of release 2.0 spreads over the upper and middle bands, and each
of their regions keeps 43 to 72% of its area free. The middle centre region,
the tightest of release 1.1 with 16.4%, has 63.2% free in release 2.0. The
lower west and centre regions have the least room, because the bitmap banks
take most of that band, and they hold the fewest spare groups for the same
reason.

Building
--------

=============================  ==============================================================
command                        what it does
=============================  ==============================================================
``make derivative-gds``        the patched copy of the sources, synthesis, floorplan, scan,
                               spare cells, placement, clock trees, routing, GDS merge, seal
                               ring and fill into ``build/padma_rrc64``
``make derivative-signoff``    the sign-off command on level ``padma_rrc64`` and the
                               project's own checks on its database, ending with a line
                               ``N passed, N failed``
``make handoff RELEASE=2.4``   the hand-off views into ``build/padma_rrc64/handoff``, each
                               read back once, and a check that the pinout equals the
                               committed *Padma-RRC pinout*
=============================  ==============================================================

The hand-off views keep the file names of release 1.x (``padma_rrc.gds``,
``padma_rrc.lef`` and so on), because the top cell and its ports are the
same, and the first line of the ``MANIFEST`` names the release.


Slot throttle
=============

From release 2.1 on, the 64-link chip's ``req_throttle`` is also high while
none of the 32 slots is free. The die, pads, pinout, supplies, clocks,
modes, timing budgets, register map, reset values and configuration stay
those of release 2.0. Release 2.1 made the change in the metal layers with
three of the spare gates. Releases 2.3 and later have it in their base layers,
so their spare cells are all unused.

For the board and the trigger processor
---------------------------------------

``req_throttle`` may now rise while every link has credit. In release 2.0 a
full slot table stalled the walk with throttle low, and the first sign was
words dropped from the object FIFO and counted in ``DROPPED_WORDS``. With
the slot condition throttle rises once the last free slot is taken, within 4
``req_clk`` cycles plus 8 core cycles, and the trigger processor can hold
back before data is lost. A trigger processor that takes throttle as "some
front end is full" must take it as "the chip can accept no more for now".

While the table stays full, a header that waits takes each slot as it
frees, so ``req_throttle`` may dip for one or two ``req_clk_out`` cycles
there, or show no dip at all. It falls once a slot frees with no header
waiting and no other condition holds (*Padma-RRC interface*, request bus).


Front-end fill
==============

Every release handed off (1.4, 2.4 and 3.2) has the crossing GatPoly fill of
releases 1.2 and 2.2 in its GDS, and its sign-off runs the kit's extra
rules, which a foundry runs. The GDS of releases 1.0 to 2.1 break the kit's
GFil.j rule (end cap of a GatPoly filler bar over an Activ filler square,
0.18 um). Their fill puts two GatPoly bars on each row of Activ filler
squares, and the bar that starts on a square's lower edge shares that edge
with it. Release 2.1's GDS has 23,832 such markers (run 023). The crossing
fill puts one bar across the middle of each square instead (*Padma-RRC
design plan*, *Front-end fill*).

The kit's extra rules ran on a 48-link GDS for the first time with release
1.2 (run 031). They found nothing outside the fill, and nothing in it.
Sign-off counts no marker inside a pad or bond-pad cell, so ``make
pad-ring-drc`` runs the kit's main and maximal decks on the pad ring cut out
of each GDS. In releases 1.4, 2.4 and 3.2 only recommended rules have
markers there, all in the kit's IO cells and the flow's bond pads or
between them: the pad exit metal (Pad.fR), TopVia2 under the bond pads' opening
(Pad.kR) and drawn Activ of the kit's IO cells within 11.2 um of an
opening (Pad.d1R) (*Padma-RRC README*, *Status*).


Clock-gated chip
================

Release 3.2 is a layout of release 2.4's function on the same die, pads,
pinout, supplies, clocks, modes, timing budgets, register map and reset
values, in which most registers are clocked only when they load. To the
board and the trigger processor it is release 2.4: every output is equal on
every edge outside test mode (``make power-side-by-side``). The chip draws
less core supply current while the workload is sustained (*Padma-RRC
README*, release 3.2). Release 3.0 was the same gating over release 2.1's
function, and release 3.1 over release 2.3's.

Clock gates
-----------

248 register clock gates (``sg13g2_slgcp_1`` through ``clock_gate``) sit
below the core and request idle gates, 242 on ``core_clk`` and 6 on
``req_clk``:

=======================  =====  ==========================================
unit                     gates  where they sit
=======================  =====  ==========================================
scoreboard               90     one per link among that link's counters,
                                and by the packet buffers and queued-link list
slot table               67     two per slot by its entry and hold counter,
                                three by the match and close-order registers
bitmap engine            29     seven per bank along the bank's pipeline,
                                one by the clear counter
cone expander            22     by the event, position and window registers,
                                16 over the two seen maps
configuration registers  20     eight by the drain-time blocks of 8 links,
                                the rest by the control, window, service and
                                counter registers
FIFOs and transmitter    13     at the read side of each FIFO and by the
                                request transmitter's data flop
region lookup            7      by the entry, update and map registers
=======================  =====  ==========================================

Global placement puts each gate by its registers. The clock stage moves a
gate only when it lies more than 40 um outside the box of its registers: in
release 3.0's layout 149 gates lie inside their box, 226 within 40 um, and 22
were moved, by up to 410 um. Every gate drives a buffer tree whose leaf nets
have at most 8 sinks (``make gating-gated-trees``).

Test
----

A gate's test enable is ``scan_en``, so every gate is open in shift and the
six chains, stitched anew by location, shift through every register.
In capture each gate follows its functional enable, and a register whose
group does not load in the launch or capture cycle keeps its shifted value.
Patterns made for release 2.4 do not apply.

Building
--------

=============================  ==============================================================
command                        what it does
=============================  ==============================================================
``make gating-gds``            release 2.4's sources with ``power/`` over them, synthesis,
                               the release 2.0 floorplan and spare groups, placement, clock
                               trees through the gates, routing, GDS with the crossing
                               GatPoly fill, into ``build/padma_rrc64_power``
``make gating-signoff``        the sign-off command on level ``padma_rrc64-power`` and the
                               project's own checks, ending ``N passed, N failed``
``make handoff RELEASE=3.2``   release 2.4's views, then release 3.2's into
                               ``build/padma_rrc64_power/handoff``, whose LEF and pinout
                               must equal release 2.4's
=============================  ==============================================================
