===================
Padma-RRC interface
===================

This is what the board and a testbench see of Padma-RRC: the ports with their
protocols and budgets, the registers behind the SPI slave, and the outcome
wherever two requests can meet on one address or resource. How the chip
arrives at its packets is in *Padma-RRC design plan*.

Every release has the same ports, budgets and register map. The releases
handed off are 1.4 (48 links) and 2.4 and 3.2 (64 links). They differ in the
number of links served, which sets ``LINKS_CFG`` and the ``DRAIN`` registers
in use, and in the throttle for a full slot table (*Request bus*). Outside
the test modes release 3.2 behaves at the pins exactly as release 2.4.
Release 1.0 differs from the later 48-link releases in the packet CRC's
start value:

=========================  ===========  ===================  ====================
item                       release 1.0  releases 1.1 to 1.4  releases 2.x and 3.x
=========================  ===========  ===================  ====================
``LINKS_CFG``              48 (0x0030)  48 (0x0030)          64 (0x0040)
links served               0 to 47      0 to 47              0 to 63
``DRAIN[l]`` addresses     0x0100 to    0x0100 to            0x0100 to
                           0x012F       0x012F               0x013F
packet CRC start           0x00         0xFF                 0xFF
=========================  ===========  ===================  ====================


Ports
=====

Every signal port is a pad of the IHP SG13G2 IO library. Budgets are at the
pads, in the mode named, with input transitions of 0.5 ns at the pads and the
loads given. Every budget counts from the clock edge at that clock's own pad,
with no allowance for the clock's delay inside the chip. In the test modes the
object and SPI ports, and in shift the request bus, are timed against
``scan_clk`` as described in *OCC test mode*.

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
spi_miso        out  south  IOPadOut4mA   sclk rising            output 45 ns before the next rising edge, 10 pF
core_clk        in   north  IOPadIn       core_clk (120.24 MHz)  clock
req_clk         in   north  IOPadIn       req_clk (80.16 MHz)    clock
scan_clk        in   north  IOPadIn       scan_clk (25 MHz)      clock, test modes only
rst_n           in   north  IOPadIn       none                   asynchronous, low active
test_mode       in   north  IOPadIn       none                   static within a mode
scan_en         in   north  IOPadIn       none                   static in a mode, changes while scan_clk is low
scan_in[5:0]    in   north  IOPadIn       scan_clk rising        shift, input 5 ns min, 15 ns max
scan_out[5:0]   out  north  IOPadOut4mA   scan_clk rising        shift, output 10 ns before the next edge, 10 pF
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
both halves carries no word. A cycle whose two halves differ in ``obj_valid``,
high at one edge and low at the other in either order, carries no word and
counts one in ``FRAMING``. Words may follow in every cycle.

``obj_clk`` must run continuously while ``rst_n`` is high. A word is written
into the object FIFO on the second rising edge after the one that captures
its second half, so the last words before a stop would wait until the clock
runs again.

Word formats (event header, object) are in the design plan under *Words and
tables*. An event is a header followed by its objects. Objects before the
first header after a reset, and objects after a bad header, are discarded
and counted in ``DROPPED_WORDS``.

The object FIFO holds 256 words. Four more words wait between the FIFO and
the walker (the read side's 3-word buffer and the expander's prefetch
register), so with the walk stalled behind a header, 260 further words are
kept and the next is dropped. When a word finds the FIFO full, the word is
dropped and the write side then discards every word up to the next header,
which is written. Dropped and discarded words are counted in
``DROPPED_WORDS``. A word dropped at the full FIFO counts in
``DROPPED_WORDS`` alone, so a header with a bad crossing that is dropped
there does not count in ``BAD_HEADER``. The same discard follows every reset
of the FIFO, so no object is ever filed under another event's crossing.


Request bus
===========

``req_clk_out`` is ``req_clk`` forwarded from the always-on branch, ahead of the
idle gate. It runs whenever ``req_clk`` runs and ``rst_n`` is high, also while
no packet is leaving and through soft resets of any domain. It stops while
``rst_n`` is low and starts about 3 cycles after ``rst_n`` rises. A receiver
samples ``req_data``, ``req_valid`` and ``req_throttle`` on the rising edge of
``req_clk_out``. At the pads each value is stable from 5.6 ns before that edge
to 1.0 ns after it. Every request output passes a delay line of eight delay
cells, 1.97 to 2.19 ns at the fast corner, for the hold side (design plan,
*Request output delay*).

A packet is four words in consecutive cycles with ``req_valid`` high, word 0
first (format and CRC in the design plan under *Packet*). The CRC starts from
0x00 in release 1.0 and from 0xFF in every later release, which gives
0x01D4 for word 3 of the worked example there, against 0x0190 in release
1.0. Packets may follow back to back, so ``req_valid`` can stay high for any
multiple of four cycles.
A receiver counts words modulo four from the first cycle with ``req_valid``
high after a cycle with it low. ``req_data`` is 0 while ``req_valid`` is low.

A packet is cut short only by a reset of the packet FIFO (a request or core
reset). ``req_valid`` then falls after fewer than four words and stays low for
at least one cycle. The receiver discards the partial packet and restarts its
word count with the next ``req_valid``. The transmitter reads a word from the
packet FIFO in every cycle that offers one, and it restarts its own word
count whenever the FIFO offers none. It drops a stray word that does not
start a packet, and it holds a packet start met inside a packet for one
cycle, so that ``req_valid`` falls in between.

``req_throttle`` is a level. It is high while any link has no credit and while
the core is in reset or clearing its banks, and it is high while the request
domain is in reset. In releases 2.1 and later it is also high while
none of the 32 slots is free. It follows the core's condition within 4
``req_clk`` cycles plus 8 core cycles. Credit rules are in the design plan
under *Credit, drain and throttle*.

=======================================  ============  =============
``req_throttle`` is high while           releases 1.x  releases 2.1
                                         and 2.0       and later
=======================================  ============  =============
a link below ``LINKS`` has no credit     yes           yes
the core is in reset or clearing banks   yes           yes
the request domain is in reset           yes           yes
none of the 32 slots is free             no            yes
=======================================  ============  =============

With the slot condition a header that finds every slot taken waits, and
takes the first slot that is freed 1 to 3 core cycles later. The slot condition
therefore drops for those 1 to 3 cycles while the table stays full, and
``req_throttle`` may show that as one or two low ``req_clk_out`` cycles, or
not at all, depending on the phase of ``req_clk``. A receiver should treat
such a dip like any other change of the level. Once a slot frees with no
header waiting, ``req_throttle`` falls within the same bound, unless another
condition holds it. ``STATUS[0]`` reads the core's throttle register, which
follows every row of the table but the request-domain reset.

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
to take the bit. ``spi_miso`` settles within 55 ns of the launching edge,
which leaves the master 45 ns of setup, and does not change before that edge.
``spi_miso`` is 0 outside the data phase of a read.

A read changes no state apart from the high-word latch of the perf
registers, so the slave fetches each word of a read frame ahead: the first
after the address, and each further word while the one before it is being
shifted out. A frame therefore also fetches the two words after its last.
A word whose fetch the core has not answered by the time it is loaded for
shifting reads 0.

The address increments after every word, from 0xFFFF to 0x0000, while
``spi_cs_n`` stays low. A frame whose command has any of bits 6..0 set is
ignored up to ``spi_cs_n`` high. ``spi_cs_n`` high aborts the frame at any
bit, and a write word whose 16th bit was not sampled is not performed.
``spi_cs_n`` must fall at least 50 ns before edge 0 and stay high at least
200 ns between frames.

Writes to read-only or unmapped addresses are ignored, and reads of unmapped
addresses return 0. The core serves each request within 16 core cycles, also
while it walks. The first frame may start 1 us after ``rst_n`` rises.


Registers
=========

All registers are 16 bits and reset by ``rst_n`` alone. Unused bits read 0.

==========================  =============  ==================  =======  =====================================================================
address                     name           access              reset    fields
==========================  =============  ==================  =======  =====================================================================
0x0000                      CTRL           RW                  0        [0] obj_clk domain reset, [1] core reset, [2] req_clk domain reset,
                                                                        all written at once
0x0001                      STATUS         RO                           [0] throttle, the core's condition (not set by a request-domain reset
                                                                        alone), [1] clearing, [2] core in reset, [3] object FIFO empty,
                                                                        [4] packet FIFO empty
0x0002                      MERGE_WINDOW   RW                  0        [3:0] merge window in crossings
0x0003                      HOLD_TIME      RW                  16       [7:0] hold time in crossings, taken by a slot when it opens.
                                                                        At 0 a slot is due to close as soon as it opens
0x0004                      DEPTH          RW                  8        [3:0] derandomizer depth, 0 acts as 1
0x0005                      LINKS_CFG      RO                  LINKS    the parameter ``LINKS``, the number of links served: 48 (0x0030) in
                                                                        releases 1.x, 64 (0x0040) in releases 2.x and 3.x
0x0011 to 0x001F            WINDOW[t]      RW                  0        [1:0] eta half-width, [3:2] phi half-width of type t
0x0020                      DROPPED_WORDS  RO, clear on write  0        object FIFO drops and discards, objects the expander discards
0x0021                      IGNORED_LINK   RO, clear on write  0        updates with a link at or above ``LINKS``, one for a region whose two
                                                                        entries name the same such link. The 64-link releases have none, so
                                                                        it stays 0
0x0022                      BAD_HEADER     RO, clear on write  0        headers with a crossing above 3563
0x0023                      FRAMING        RO, clear on write  0        object bus cycles with unequal valid halves
0x0030, 0x0031              LOOKUP_COUNT   RO                  0        region lookups, low and high word
0x0032, 0x0033              LOOKUP_FIRST   RO                  0        cycle counter at the first lookup
0x0034, 0x0035              LOOKUP_LAST    RO                  0        cycle counter at the latest lookup
0x0036, 0x0037              UPDATE_COUNT   RO                  0        bitmap writes
0x0038, 0x0039              UPDATE_FIRST   RO                  0        cycle counter at the first bitmap write
0x003A, 0x003B              UPDATE_LAST    RO                  0        cycle counter at the latest bitmap write
0x003C, 0x003D              PACKET_COUNT   RO                  0        packets published into the packet FIFO
0x0100 + l                  DRAIN[l]       RW                  0        [9:0] drain time of link l < ``LINKS`` in crossings, 0 acts as 1.
                                                                        Must be written for every l < ``LINKS_CFG`` before traffic (below)
0x4000 + 0x400 b + 4 r + w  region entry   RW                  0        bank b (0 = A, 1 = B), region r, word w. ``rst_n`` writes every entry
                                                                        to 0 (invalid, link 0, mask 0)
==========================  =============  ==================  =======  =====================================================================

Address 0x0010 (type 0) reads 0, and so do the ``DRAIN`` addresses from
0x0100 + ``LINKS`` to 0x01FF, which are unmapped. The error counters
saturate at 0xFFFF.
``DROPPED_WORDS`` and ``FRAMING`` count events of the object bus. Events that
happen while the object FIFO's reset handshake runs are held in 16-bit
saturating counts on the write side and added, one per ``obj_clk`` cycle, once
the write side is active again, so a read can lag the bus by that much. Words
are not counted while the obj_clk domain itself is in reset, and up to about
three events arriving exactly when a core reset is asserted can be missed.

The perf registers are 32 bits wide, low word at the even address. A write of
any value to 0x0030 clears all of them and restarts the first/last capture, and
writes to the other perf addresses are ignored. Reading a low word latches its
high word, which a later read of an odd perf address returns. One latch
serves all perf registers and read-ahead can load it, so read a perf
register's two words in one frame, low word first. FIRST and LAST are
values of a 32-bit count
of core clock cycles, taken one cycle after the lookup or write because the
events are registered first (LAST - FIRST is not affected). The count runs on
the gated core clock, so it stands still while the idle gate is closed and
LAST - FIRST spans only the cycles in which the core was awake. UPDATE_COUNT
counts two in a cycle with two bitmap writes.

``DRAIN`` of every link below ``LINKS_CFG`` must be written after ``rst_n``
and before the trigger processor sends traffic. Its reset value 0 acts as one
crossing, so a link left at it gets its credit back almost as soon as its
packet has left and hardly ever throttles. On the 64-link releases (2.x
and 3.x) this concerns links 48 to 63 above all. A region map written for
release 1.x that names them makes no packets for them on the 48-link chip
but does on the 64-link chip, and a release 1.x configuration leaves their
``DRAIN`` at 0. Software should read ``LINKS_CFG`` and write ``DRAIN`` from
0 to ``LINKS_CFG`` - 1. The whole sequence is in the design plan under
*Resets* (configuration after ``rst_n``).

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
return the committed entry, never the staging register. A read holds the
walk for one cycle and a commit for four, while the region's bank-pair bit is
recomputed. Region entries are reached through the configuration path, which
is reset by ``rst_n`` alone, so they can be read and written while the core
is in soft reset. A commit waits until the region bank initialization after
``rst_n`` has ended (2.1 us), and reads are served during it.


Where requests meet
===================

========================================================================  =======================================================================================================================
case                                                                      outcome
========================================================================  =======================================================================================================================
two updates to one bitmap row in consecutive cycles, or two cycles apart  forwarding from the two in-flight writes, both masks land
two updates to one bitmap bank in one cycle                               never happens: a bank-pair region's second update goes one cycle later, into the walker's bubble
region entry read from SPI during a walk                                  the walk stalls one cycle
region entry commit from SPI during a walk                                the walk stalls four cycles. A lookup before the commit uses the old entry, one after it the new entry
region entry access while the core is in soft reset                       served. The map rebuild after the release uses the committed entries
region entry access during the map rebuild after a core soft reset        served, the rebuild pauses for it
region entry commit during the bank initialization after ``rst_n``        waits until the initialization ends. A read is served
scoreboard and an update on one bitmap bank port                          the update has priority. After 16 blocked cycles the scoreboard asks for a bubble
scoreboard take and scan read on one bitmap bank                          the take has priority
update and scoreboard on one row                                          never happens: the scoreboard reads and clears closed slots only
reset of one side of the object FIFO                                      the whole FIFO is reset. Words on the bus are dropped until both sides are active, then discarded until the next header
reset of one side of the packet FIFO                                      the whole FIFO is reset. Its packets are dropped and their credits return at once, the packet being written is
                                                                          dropped with its credit returned, a packet leaving is cut short
header matching several open slots                                        merges into the lowest-numbered one
header when no slot is free                                               waits, and the walk stalls until a slot is freed
header match and a slot close waiting together                            they take turns, so the order is free: the header merges or opens a new slot
object loading onto a slot proposed for closing                           waits one cycle, then matches again if the slot has closed
slot closed before its header's objects arrive                            the header does not match again. The next object of the event matches and opens or merges a slot
link at or above ``LINKS`` in a region entry                              the update is dropped and counted once in ``IGNORED_LINK``. Only release 1.x has such links (48 to 63)
object FIFO full                                                          the word is dropped, then words are discarded until the next header, all counted in ``DROPPED_WORDS``
packet FIFO full                                                          the scoreboard waits, no packet is lost
several links with packets in one closed slot                             every one is sent before any packet of a later slot, and their order is free
link without credit while later slots have closed                         every later slot waits, because one slot is retired at a time
header with crossing above 3563                                           dropped and counted in ``BAD_HEADER``, and its objects are discarded and counted in ``DROPPED_WORDS``
object before the first header after a reset                              discarded and counted in ``DROPPED_WORDS``
register write during traffic                                             takes effect at the next object, header or crossing tick. Its order against words arriving within 8 crossings is free
``HOLD_TIME`` written while slots are open                                open slots keep the hold time they opened with, later slots take the new value
``DRAIN[l]`` written while link l drains                                  the running drain time keeps its length, the next one uses the new value
``DEPTH`` written while credit is out                                     acts at once on the credits in use: raising it frees credits at once, lowering it below the number in use keeps
                                                                          the link without credit until enough have returned
counter cleared in a cycle in which it counts                             the order is free: it reads 0 or 1 afterwards
SPI request while the core is in soft reset                               served (the configuration is not reset)
soft-reset bit set while ``test_mode`` is high                            the bit is kept off the domain reset until ``test_mode`` falls
two words of one SPI frame to the same register                           performed in frame order
========================================================================  =======================================================================================================================

A transfer is never accepted by logic in reset: the object bus drops words
while the object FIFO is not ready on both sides, the packet FIFO accepts no
packet while either side is in reset, and the request bus shows ``req_valid``
low while the request domain is in reset.
