===================
Padma-RRC interface
===================

This is what the board and a testbench see of Padma-RRC: the ports with their
protocols and budgets, the registers behind the SPI slave, and the outcome
wherever two requests can meet on one address or resource. How the chip
arrives at its packets is in *Padma-RRC design plan*.


Ports
=====

Every signal port is a pad of the IHP SG13G2 IO library. Budgets are at the
pads, in the mode named, with input transitions of 0.5 ns at the pads and the
loads given.

==============  ===  =====  ============  =====================  ================================================
port            dir  edge   pad cell      clock                  budget
==============  ===  =====  ============  =====================  ================================================
obj_clk         in   west   IOPadIn       obj_clk (40.08 MHz)    clock
obj_valid       in   west   IOPadIn       obj_clk, both edges    input 1.5 ns min, 6.2 ns max after each edge
obj_data[15:0]  in   west   IOPadIn       obj_clk, both edges    input 1.5 ns min, 6.2 ns max after each edge
req_clk_out     out  east   IOPadOut16mA  forwarded req_clk      10 pF
req_valid       out  east   IOPadOut16mA  req_clk_out rising     output 5.6 ns setup, 1.0 ns hold, 10 pF
req_throttle    out  east   IOPadOut16mA  req_clk_out rising     output 5.6 ns setup, 1.0 ns hold, 10 pF
req_data[15:0]  out  east   IOPadOut16mA  req_clk_out rising     output 5.6 ns setup, 1.0 ns hold, 10 pF
sclk            in   south  IOPadIn       sclk (10 MHz)          clock, idle low
spi_cs_n        in   south  IOPadIn       sclk falling           input 0 ns min, 40 ns max after the falling edge
spi_mosi        in   south  IOPadIn       sclk falling           input 0 ns min, 40 ns max after the falling edge
spi_miso        out  south  IOPadOut4mA   sclk rising            output 45 ns before the next rising edge, 15 pF
core_clk        in   north  IOPadIn       core_clk (120.24 MHz)  clock
req_clk         in   north  IOPadIn       req_clk (80.16 MHz)    clock
scan_clk        in   north  IOPadIn       scan_clk (25 MHz)      clock, test modes only
rst_n           in   north  IOPadIn       none                   asynchronous, low active
test_mode       in   north  IOPadIn       none                   static within a mode
scan_en         in   north  IOPadIn       scan_clk rising        test modes, input 0 ns min, 10 ns max
scan_in[5:0]    in   north  IOPadIn       scan_clk rising        shift, input 0 ns min, 10 ns max
scan_out[5:0]   out  north  IOPadOut4mA   scan_clk rising        shift, output 10 ns before the next edge, 15 pF
==============  ===  =====  ============  =====================  ================================================

The supply pads are listed in the design plan under *Pad ring and die*. In func
mode ``test_mode`` is low and ``scan_en``, ``scan_clk`` and ``scan_in`` are
ignored. ``scan_out`` is driven only in the test modes.


Object bus
==========

The trigger processor sends one 32-bit word per ``obj_clk`` cycle at most, as
two 16-bit halves edge-aligned to ``obj_clk``:

* with the rising edge: ``obj_data`` = word[31:16], ``obj_valid`` high
* with the following falling edge: ``obj_data`` = word[15:0], ``obj_valid``
  high

The receiver captures the rising-edge half on the falling edge and the
falling-edge half on the next rising edge. A cycle with ``obj_valid`` low in
both halves carries no word. A cycle whose two halves differ in ``obj_valid``
carries no word and counts one in ``FRAMING``. Words may follow in every cycle.

Word formats (event header, object) are in the design plan under *Words and
tables*. An event is a header followed by its objects. Objects before the
first header after a reset are discarded.

The object FIFO holds 256 words. When a word finds it full, the word is
dropped and the write side then discards every word up to the next header,
which is written. Dropped and discarded words are counted in
``DROPPED_WORDS``. The same discard follows every reset of the FIFO, so no
object is ever filed under another event's crossing.


Request bus
===========

``req_clk_out`` is ``req_clk`` forwarded from the always-on branch, ahead of the
idle gate. It runs whenever ``req_clk`` runs, also while no packet is leaving
and while the request domain is in reset. A receiver samples ``req_data``,
``req_valid`` and ``req_throttle`` on the rising edge of ``req_clk_out``. At the
pads each value is stable from 5.6 ns before that edge to 1.0 ns after it.
Every request output carries a delay of about 1.5 ns at the fast corner for
the hold side.

A packet is four words in consecutive cycles with ``req_valid`` high, word 0
first (format and CRC in the design plan under *Packet*). Packets may follow
back to back, so ``req_valid`` can stay high for any multiple of four cycles.
A receiver counts words modulo four from the first cycle with ``req_valid``
high after a cycle with it low. ``req_data`` is 0 while ``req_valid`` is low.

A packet is cut short only by a reset of the packet FIFO (a request or core
reset). ``req_valid`` then falls after fewer than four words and stays low for
at least one cycle. The receiver discards the partial packet and restarts its
word count with the next ``req_valid``.

``req_throttle`` is a level. It is high while any link has no credit and while
the core is in reset or clearing its banks, and it is high while the request
domain is in reset. It follows the core's condition within 4 ``req_clk``
cycles plus 8 core cycles. Credit rules are in the design plan under *Credit,
drain and throttle*.

The bus sends one packet per four ``req_clk`` cycles when packets are queued.


SPI slave
=========

The SPI slave runs in mode 0: ``sclk`` idles low, the master changes
``spi_mosi`` after the falling edge and the slave samples it on the rising
edge. Rising edges are numbered from 0 after ``spi_cs_n`` falls. Bits go most
significant first.

============  ====================================  ====================================
rising edges  write frame                           read frame
============  ====================================  ====================================
0 to 7        command 0x00                          command 0x80
8 to 23       address[15:0]                         address[15:0]
24 to 31      data word 0, bits 15 to 8             dummy bits, ignored
32 to 39      data word 0, bits 7 to 0              data word 0 on ``spi_miso``
40 and up     word k at address + k, 16 edges each  word k at address + k, 16 edges each
============  ====================================  ====================================

For a write, word k is sampled on edges 24 + 16k to 39 + 16k and takes effect
after its last bit is sampled. For a read, bit i of word k (i = 0 for bit 15)
is launched on ``spi_miso`` at rising edge 31 + 16k + i and sampled by the
master at rising edge 32 + 16k + i. The slave launches on the rising edge that
follows the master's sampling edge, so the master has a whole ``sclk`` period
to take the bit, and ``spi_miso`` may change up to the 45 ns output budget
after each rising edge. ``spi_miso`` is 0 outside the data phase of a read.

The address increments after every word while ``spi_cs_n`` stays low. A frame
whose command has any of bits 6..0 set is ignored up to ``spi_cs_n`` high.
``spi_cs_n`` high aborts the frame at any bit, and a write word whose 16th bit
was not sampled is not performed. ``spi_cs_n`` must fall at least 50 ns before
edge 0 and stay high at least 200 ns between frames.

Writes to read-only or unmapped addresses are ignored, and reads of unmapped
addresses return 0. The core serves each request within 16 core cycles, also
while it walks. The first frame may start 1 us after ``rst_n`` rises.


Registers
=========

All registers are 16 bits and reset by ``rst_n`` alone. Unused bits read 0.

==========================  =============  ==================  =======  =====================================================================
address                     name           access              reset    fields
==========================  =============  ==================  =======  =====================================================================
0x0000                      CTRL           RW                  0        [0] obj_clk domain reset, [1] core reset, [2] req_clk domain reset
0x0001                      STATUS         RO                           [0] throttle, [1] clearing, [2] core in reset, [3] object FIFO empty,
                                                                        [4] packet FIFO empty
0x0002                      MERGE_WINDOW   RW                  0        [3:0] merge window in crossings
0x0003                      HOLD_TIME      RW                  16       [7:0] hold time in crossings
0x0004                      DEPTH          RW                  8        [3:0] derandomizer depth, 0 acts as 1
0x0005                      LINKS_CFG      RO                  LINKS    the parameter ``LINKS``
0x0011 to 0x001F            WINDOW[t]      RW                  0        [1:0] eta half-width, [3:2] phi half-width of type t
0x0020                      DROPPED_WORDS  RO, clear on write  0        object FIFO drops and discards
0x0021                      IGNORED_LINK   RO, clear on write  0        updates with a link at or above ``LINKS``
0x0022                      BAD_HEADER     RO, clear on write  0        headers with a crossing above 3563
0x0023                      FRAMING        RO, clear on write  0        object bus cycles with unequal valid halves
0x0030, 0x0031              LOOKUP_COUNT   RO                  0        region lookups, low and high word
0x0032, 0x0033              LOOKUP_FIRST   RO                  0        cycle counter at the first lookup
0x0034, 0x0035              LOOKUP_LAST    RO                  0        cycle counter at the latest lookup
0x0036, 0x0037              UPDATE_COUNT   RO                  0        bitmap writes
0x0038, 0x0039              UPDATE_FIRST   RO                  0        cycle counter at the first bitmap write
0x003A, 0x003B              UPDATE_LAST    RO                  0        cycle counter at the latest bitmap write
0x003C, 0x003D              PACKET_COUNT   RO                  0        packets built
0x0100 + l                  DRAIN[l]       RW                  0        [9:0] drain time of link l < ``LINKS`` in crossings, 0 acts as 1
0x4000 + 0x400 b + 4 r + w  region entry   RW                  invalid  bank b (0 = A, 1 = B), region r, word w
==========================  =============  ==================  =======  =====================================================================

Address 0x0010 (type 0) reads 0. The error counters saturate at 0xFFFF. The
perf registers are 32 bits wide, low word at the even address. A write of any
value to 0x0030 clears all of them and restarts the first/last capture, and
writes to the other perf addresses are ignored. Reading a low word latches its
high word, which the next read of the odd address returns, so a burst read
gives a consistent 32-bit value. FIRST and LAST are values of a free-running
32-bit core cycle counter. UPDATE_COUNT counts two in a cycle with two bitmap
writes.

Region entries
--------------

====  ====================================
word  bits
====  ====================================
0     mask[15:0]
1     mask[31:16]
2     [15] valid, [5:0] link, other bits 0
3     unmapped
====  ====================================

Words 0 and 1 go into one staging register shared by all entries (the bank
and region bits of their address are ignored). A write of word 2 commits
{valid, link, staged mask} to the entry it addresses. A frame that writes
addresses 0x4000 + 4r to 0x4002 + 4r in a row therefore writes one entry, and
a longer frame continues with the next region after one ignored word. Reads
return the committed entry, never the staging register. A commit takes the
region bank for one cycle, and the walk is held until the region's bank-pair
bit has been recomputed.


Where requests meet
===================

========================================================================  ======================================================================================================================
case                                                                      outcome
========================================================================  ======================================================================================================================
two updates to one bitmap row in consecutive cycles, or two cycles apart  forwarding from the two in-flight writes, both masks land
two updates to one bitmap bank in one cycle                               never happens: a bank-pair region's second update goes one cycle later, into the walker's bubble
region entry write or read from SPI during a walk                         the walk stalls one cycle. A lookup before the commit uses the old entry, one after it the new entry.
                                                                          After a commit the walk is held until the region's bank-pair bit is updated.
region entry access during the map rebuild after a core reset             served, the rebuild pauses one cycle
scoreboard and an update on one bitmap bank port                          the update has priority. The scoreboard waits for a free cycle of that bank or, after 16 cycles, asks for a bubble
update and scoreboard on one row                                          never happens: the scoreboard reads and clears closed slots only
reset of one side of the object FIFO                                      the whole FIFO is reset. Words on the bus are dropped until both sides are ready, then discarded until the next header
reset of one side of the packet FIFO                                      the whole FIFO is reset. Whole packets are dropped, a packet being built is aborted, a packet leaving is cut short
header matching several open slots                                        merges into the lowest-numbered one
header when no slot is free                                               waits, and the walk stalls until a slot is freed
header matched in the cycle its slot closes                               the order is free: the header merges or opens a new slot
link at or above ``LINKS`` in a region entry                              the update is dropped and counted in ``IGNORED_LINK``
object FIFO full                                                          the word is dropped, then words are discarded until the next header, all counted in ``DROPPED_WORDS``
packet FIFO full                                                          the scoreboard waits, no packet is lost
header with crossing above 3563                                           dropped and counted in ``BAD_HEADER``, and its objects are discarded
object before the first header after a reset                              discarded, not counted
register write during traffic                                             takes effect at the next object, header or crossing tick. Its order against words arriving within 8 crossings is free
``DRAIN[l]`` written while link l drains                                  the running drain time keeps its length, the next one uses the new value
``DEPTH`` written while credit is out                                     counts keep their values and no return raises a count above the new depth
counter cleared in a cycle in which it counts                             the order is free: it reads 0 or 1 afterwards
SPI request while the core is in soft reset                               served (the configuration is not reset)
two words of one SPI frame to the same register                           performed in frame order
========================================================================  ======================================================================================================================

A transfer is never accepted by logic in reset: the object bus drops words
while the object FIFO is not ready on both sides, the packet FIFO accepts no
packet while either side is in reset, and the request bus shows ``req_valid``
low while the request domain is in reset.
