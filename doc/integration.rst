===========================
Padma-RRC integration notes
===========================

Padma-RRC is a complete die with its pad ring, so chip integration places it
on the board and in the package rather than inside another design. These
notes give what the hand-off views contain and what the chip assumes of its
surroundings.


Hand-off views
==============

``make handoff`` builds every view from a clean checkout into
``build/padma_rrc/handoff``, with a ``MANIFEST`` that names the command and
inputs of each file:

========  ===========================================================  ========================================
view      contents                                                     use
========  ===========================================================  ========================================
GDS       the merged layout with pad ring, seal ring and density fill  tape-out, package bond diagram
LEF       an abstract of the die with its pins                         package and board planning
Liberty   the die as one cell at the slow, typical and fast corners    timing against the board
netlist   the routed netlist with scan chains, flat, and a copy with   simulation, equivalence
          supply connections
SPEF      parasitics of the routed netlist at the nominal corner       timing and power analysis
SDC       one file per mode (``func``, ``shift``, ``capture``), as     timing of the die and the tester program
          written and as seen with the clock trees built
========  ===========================================================  ========================================

Each Liberty model is written in functional mode, in a session that loads
only its own corner. The model leaves out the SDC's exceptions that use
``-through`` or ``-to`` (the false paths to ``scan_out`` among them), so it
can be tighter than sign-off timing. Its voltage map gives IOVDD the core
supply's value rather than the pad supply's.

The pinout is the pad order of each edge in the design plan under *Pad ring
and die*. The pad names are the port names of the interface specification.


Clocks and pads
===============

``core_clk`` (120.24 MHz) and ``req_clk`` (80.16 MHz) come from the board's
jitter cleaner and need no phase relation to each other or to ``obj_clk``.
``obj_clk`` comes with the object bus from the trigger processor, and ``sclk``
from the SPI master. ``scan_clk`` is used by the tester only and is tied low on
the board, as are ``test_mode``, ``scan_en`` and ``scan_in``.

The core supply is 1.2 V and the IO supply 3.3 V. The east edge has three IO
supply pairs for its 19 outputs, and every one of them must be bonded and
decoupled on the board.

``core_clk``, ``req_clk`` and ``obj_clk`` must run while ``rst_n`` is released,
because each domain's reset is released through its own synchronizer. ``sclk``
need not run. ``req_clk_out`` stops while ``rst_n`` is low and starts a few
cycles after it rises, so a receiver must not rely on it during a chip reset. The first SPI frame may start 1 us after ``rst_n`` rises, and the
trigger processor should send objects only after ``req_throttle`` has fallen,
which marks the end of the bank clear.


Board assumptions
=================

===================================  =============================================================================================
item                                 assumption
===================================  =============================================================================================
request bus load                     10 pF on every ``req_*`` output and on ``req_clk_out``
``spi_miso`` load                    10 pF
``scan_out`` load                    10 pF
input transition at every input pad  0.5 ns
request bus traces                   matched in length to ``req_clk_out``, so that the pad budgets hold at the receiver
request receiver                     samples on the rising edge of ``req_clk_out``, needs 5.6 ns setup and 1.0 ns hold at the pads
object bus                           edge-aligned DDR, data valid 1.5 ns to 6.2 ns after each ``obj_clk`` edge at the pads
SPI master                           mode 0, samples ``spi_miso`` on the rising edge, changes ``spi_mosi`` after the falling edge
===================================  =============================================================================================

The 4 mA pads of ``spi_miso`` and ``scan_out`` are timed for 10 pF because
their delay tables end there. A heavier trace needs a buffer on the board.

The request receiver must restart its word count when ``req_valid`` is low,
and it must emulate nothing of the credit scheme: the chip never sends more
requests to a link than its derandomizer holds, as long as ``DEPTH`` and
``DRAIN`` are programmed to match the front ends. The one exception is a soft
reset of the request domain. A packet that left in the few core cycles before
it gets its credit back at once, so the front end can receive one request
more than it holds. Software should therefore reset the request domain only
while the request bus is idle, or reset the front ends as well.
