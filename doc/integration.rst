===========================
Padma-RRC integration notes
===========================

Padma-RRC is a complete die with its pad ring, so integration means placing
it in a package and on the board rather than inside another design. These
notes give what the hand-off views contain, what was read back from them,
and what the chip needs from the board.


Hand-off views
==============

``make handoff`` builds every view from a clean checkout, after ``make gds``,
into ``build/padma_rrc/handoff``. Its ``MANIFEST`` names the release on its
first line, then the command and the inputs of each file. ``RELEASE`` selects
the database: ``make handoff RELEASE=1.0`` (the default) takes release 1.0's,
and ``make handoff RELEASE=1.1`` takes the CRC ECO's and writes into
``build/padma_rrc_crc/handoff``. The two releases differ only in the packet
CRC's initial value (0x00 and 0xFF) and in two cells of the netlist, so their
LEF, pinout and SDC are the same.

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
  ``readback.MODE.CORNER.txt``. In the release run (run 018) the drivers without
  parasitics are 202 SRAM data outputs that drive no load.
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

==========  ===========  ===============================  =========================================
clock       frequency    source                           notes
==========  ===========  ===============================  =========================================
core_clk    120.24 MHz   board jitter cleaner             three times the bunch clock
req_clk     80.16 MHz    board jitter cleaner             forwarded as ``req_clk_out``
obj_clk     40.08 MHz    trigger processor, with the      edge-aligned DDR
                         object bus
sclk        up to 10 MHz SPI master                       runs only inside frames
scan_clk    up to 25 MHz tester                           tied low on the board
==========  ===========  ===============================  =========================================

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
   high until the clear ends. The trigger processor should send objects only
   after ``req_throttle`` has fallen.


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
requests than its derandomizer holds, as long as ``DEPTH`` and ``DRAIN`` are
programmed to match the front ends. The one exception is a soft reset of the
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
object bus                           edge-aligned DDR, data valid 1.5 ns to 6.2 ns after each ``obj_clk`` edge at the pads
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


Later changes and free area
===========================

The base layers hold no spare cells, so any later fix of the logic changes
the base layers, and a change in the metal layers alone is possible only
where the netlist already holds the needed gate. Release 1.1 is such a fix.
Its CRC change inverts two CRC bits, and the ECO swaps the last XNOR of each
bit's tree for an XOR of the same footprint, in place, and routes their six
nets and one neighbour again.

A later ECO can place new cells on the sites that fill cells hold now.
``make free-area`` sums them over a 3 x 3 grid of the core (regions of about
680 um square, macros included in each region's area). For release 1.1:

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

