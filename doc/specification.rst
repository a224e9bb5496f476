=====================
Padma-RRC design plan
=====================

Padma-RRC is the Level-1 readout-request compiler of the tracker. The Level-1
trigger processor sends every accepted event as a header word followed by its
trigger objects. For each object the chip looks up the detector regions around
it, collects for every front-end link the modules to be read out, and sends one
request packet per link and crossing window to the readout system. It also
emulates the derandomizer of every front end, so that it never asks a front end
for more than it can hold, and raises ``req_throttle`` towards the trigger
processor when any link has run out of room.

The chip is one flat die in IHP SG13G2 with its pad ring and eight SRAM
macros, with the core clock at 120.24 MHz (three times the bunch clock). The
plan started from an estimate of about 31,000 placed cells, and the planned
size of each release is in the table below. The ports and registers, and
everything a testbench can observe, are in the interface specification
(*Padma-RRC interface*). The Python reference model (``model/rrc_model.py``)
implements this document and is the testbench's expected output. Where the
two disagree the document is right and the model is fixed.

The number of links is the parameter ``LINKS`` on ``rrc_core`` and
``padma_rrc``, legal from 48 to 64. It stayed at 64 until the first
synthesis, which was to set it to the value whose placed cell count came
nearest 31,000, and that synthesis chose ``LINKS`` = 48 (run 002). The
48-link chip (release 1.x) serves links 0 to 47. Link numbers at or above
``LINKS`` are ignored and counted, which can happen on it only.

Release 2.0 was a 64-link derivative on the same die, core, pad ring, pad
order and pinout as release 1.x, with the same SRAMs, clocks, modes, ports,
resets, six scan chains, OCCs, request delay line, register map and reset
values, and with release 1.1's function (CRC start 0xFF). It was a new
base-layer design, with a macro plan of its own and spare cells (*Floorplan
of the 64-link chip*, *Spare cells of the 64-link chip*), which every later
64-link release keeps.

Three releases are handed off. Each is laid out anew from its own sources on
that die, with the pad order and the crossing GatPoly fill (*Front-end fill*)
of the releases before it, and with an IO filler beside every supply pad
(*Pad ring and die*):

===============================================  ====================  =======================  =======================
figure                                           release 1.4           release 2.4              release 3.2
===============================================  ====================  =======================  =======================
function                                         release 1.3's         release 2.3's            release 2.4's at the
                                                                                                pins, cycle by cycle
``LINKS``                                        48                    64                       64
``LINKS_CFG`` reads                              48 (0x0030)           64 (0x0040)              64 (0x0040)
links served                                     0 to 47               0 to 63                  0 to 63
updates with a link at or above ``LINKS``        dropped, counted in   none exist (the link     none exist
                                                 ``IGNORED_LINK``      field is 6 bits)
packet CRC start                                 0xFF                  0xFF                     0xFF
``req_throttle`` while no slot is free           no                    yes                      yes
register clock gates                             none                  none                     248
floorplan                                        release 1.x's         release 2.0's, with 37   release 2.0's, with 37
                                                                       spare groups, unused     spare groups, unused
sign-off level                                   ``padma_rrc``         ``padma_rrc64``          ``padma_rrc64-power``
build folder                                     ``build/padma_rrc``   ``build/padma_rrc64``    ``build/padma_rrc64_power``
logic cells as sign-off counts them, planned     38,000                41,000                   41,000
===============================================  ====================  =======================  =======================

Releases 1.4, 2.4 and 3.2 have the function and sources of releases 1.3, 2.3
and 3.1, laid out anew with one change of the flow, in the pad ring: the
kit's supply pads break its contact space rule where they abut another pad,
and those three releases had the east edge's IOVDD and IOVSS pads abutting. Releases 1.3,
2.3 and 3.1 carried three fixes over the releases before them. A packet starts
only while the scoreboard's list of queued links has room (*Credit, drain
and throttle*), the throttle register keeps the core clock running until it
has taken the end of the bank clear (*OCC and idle gates*), and a region
whose two entries name one ignored link counts once in ``IGNORED_LINK``
(*Region entries*). Releases 1.1, 1.2, 2.1 and 2.2 were ECOs and fill
changes on the routed databases of releases 1.0 and 2.0 (the CRC start value
in 1.1, the slot throttle in 2.1, the corrected fill in 1.2 and 2.2), and
release 3.0 was a clock-gated layout of release 2.1's function. The stages
of releases 1.0 to 3.0 are out of the build and run at commit 8978156.

For release 1.x the planned size is corrected from the estimate of about
31,000 to the trial synthesis at 48 links, the lowest legal link count:
38,000 cells as sign-off counts them (without buffers, inverters on clock
nets and ties), against 37,992 in the layout of run 016. The 64-link chip is
planned at 41,000 by the same count, release 1.0's 37,738 scaled by the 8.5%
more cells that the trial syntheses gave at 64 links than at 48, and the
clock-gated releases are held to the same plan. Sign-off
holds each layout to 1.5 times its planned size. The die outline, 2800 um
square (7,840,000 um2, set by the east pad edge, see *Pad ring and die*), is
held as a goal of sign-off in every release.

The RTL of release 1.0 is frozen at commit c948c02. Coverage of the
testbench runs in CI from the freeze on, and any later change to ``rtl/``
names its reason (a report, a review finding or a failing test) in its
commit message and in ``runs/``.
One such change followed: the request delay line grew from six to eight
cells (commit d940d40), for the window derived under *Request output delay*
(run 017).

Each release is built from a copy of release 1.0's locked RTL, model,
testbench and cases in ``src`` under its build folder, which ``make
line48-source``, ``make derivative-source`` and ``make gating-source`` make
and patch. Release 2.4's patches (as release 2.3's) are applied in this order:

#. release 1.1's RTL and case patches (``eco/crc/crc_start.patch``,
   ``eco/crc/cases.patch``), for the CRC start 0xFF;
#. ``derivative/links64.patch``, one line in ``padma_rrc.sv`` that sets
   ``LINKS`` from 48 to 64;
#. ``derivative/bench.patch``, the testbench, case generator and model for
   64 links;
#. ``derivative/cases.patch``, the cases generated from it;
#. the slot throttle's RTL, model, bench and case patches in ``eco/slots/``
   (*Slot throttle*);
#. ``fixes/bench64.patch``, which points the testbench at the folder's
   cases, and the fixes in ``fixes/``, in the order of their numbers.

Release 1.4 takes the CRC patches, ``fixes/bench48.patch`` and the fixes.
Release 3.2 takes release 2.4's patched copy with the patch series of
``power/`` over it.

We chose the patched copy over a derivative top file. The locked release
1.0 RTL cannot change, and release 1.1's change already comes as a patch to
a copy. A top file that wraps ``padma_rrc #(.LINKS(64))`` would add a level
of hierarchy and rename every pad, scan port, clock controller and
synchronizer instance, so the constraints, the floorplan script, the scan
domains and sign-off's crossing entries would each need a second copy. The
one-line patch keeps every instance name of release 1.x. No other RTL change
was needed at 64 links, because the RTL already sizes the scoreboard (64
credit counts, drain timers and pending bits, and the 640-bit bus of drain
times), the configuration (64 drain times) and the arbiter (eight groups of
eight) for 64 links, and serves the links below ``LINKS``.


Data flow
=========

Objects arrive on the west edge as two 16-bit halves per ``obj_clk`` cycle. The
object receiver assembles each 32-bit word and writes it into the object FIFO.
In the core domain the cone expander reads one word at a time. A header sets
the crossing of the objects that follow it and finds the event a slot. Every
object becomes a window of regions, which the expander walks one region per
core cycle, skipping regions that the event has already looked up. Each region
walked is one region lookup: both region banks are read and give up to two
(link, module mask) updates. The bitmap update engine ORs each mask into the
row of (slot, link). When a slot's hold time has passed, the scoreboard scans
its rows, and every non-zero row becomes a four-word packet as soon as its link
has credit. Packets cross to ``req_clk`` in the packet FIFO and leave on the
east edge.

An example: the header for crossing 1203 is followed by a type-1 object at
eta 0x35, phi 0x50. Type 1 is programmed with half-widths 1 in eta and phi, so
the expander walks the nine regions with eta index 2..4 and phi index 4..6.
Region 0x35 names link 4 (mask 0x0000000F) in bank A and link 8 (mask
0x000000F0) in bank B. Both links sit in bitmap bank 0, so the two updates go
one cycle apart. Sixteen crossings after the slot opened it closes, and the
scoreboard sends, among others, the packets (link 4, crossing 1203, length 1,
mask 0x0000000F) and (link 8, crossing 1203, length 1, mask 0x000000F0).


Words and tables
================

Object word
-----------

===========  ========  =====================================================
bits         field     meaning
===========  ========  =====================================================
[31:28]      type      0 event header, 1..15 object type
[27:20]      eta       object eta, region index eta[7:4]
[19:12]      phi       object phi, region index phi[7:4]
[11:0]       pT        object pT (not used), crossing of a header
===========  ========  =====================================================

The region of an object is {eta[7:4], phi[7:4]}, one of 16 x 16 = 256. A
header carries its crossing in [11:0], from 0 to 3563. A header with a larger
crossing is dropped and counted in ``BAD_HEADER``. It also ends the current
event, and the expander discards the objects after it until the next good
header, counting each in ``DROPPED_WORDS``. Bits [27:12] of a header are
ignored.

Windows
-------

Each object type t (1..15) has an eta half-width h_e and a phi half-width h_p,
each 0 to 3 (register ``WINDOW[t]``). The window of an object in region (e, p)
is walked with eta as the outer loop, ascending from max(0, e - h_e) to
min(15, e + h_e), and phi as the inner loop, ascending from p - h_p to
p + h_p, each taken modulo 16. Eta is clipped at the detector ends and phi
wraps around. A window has at most 7 x 7 = 49 positions.

Examples: an object in (7, 15) with h_p = 1 and h_e = 0 walks (7, 14),
(7, 15), (7, 0). An object in (0, 4) with h_e = 2 and h_p = 0 walks (0, 4),
(1, 4), (2, 4), three positions instead of five.

Every position costs one core cycle. The expander keeps one 256-bit seen map
per event (a header and the objects after it), empty at the header. A region
already in the map costs its cycle but makes no lookup. Otherwise the region is
looked up and its bit is set. The map belongs to the event, not to the slot, so
it is kept when the event changes slot after a close (see below). Two seen maps
alternate between events, so that one is cleared while the next event walks on
the other.

Region entries
--------------

Each region has one entry in bank A and one in bank B (two single-port
256 x 48 SRAMs, address = region). Bank A holds the region's first link,
bank B the second.

==========  ========  =====================================================
bits        field     meaning
==========  ========  =====================================================
[47:39]     0         written as zero
[38]        valid     the entry names a link
[37:32]     link      link number
[31:0]      mask      modules of that link to be read out
==========  ========  =====================================================

A lookup gives updates as follows:

* Only one entry valid: one update with that entry's link and mask.
* Both valid with one link: one update with the two masks ORed.
* Both valid with different links in different bitmap banks (link[1:0]
  differs): two updates in the same cycle, one per lane.
* Both valid with different links that share link[1:0]: a bank-pair region.
  Its two updates go to the same bitmap bank one cycle apart, and the walker
  leaves a bubble after it (below).

An update whose link is at or above ``LINKS`` is dropped and counted in
``IGNORED_LINK``. In release 1.x these are the entries that name links 48 to
63. A region whose two entries name the same such link gives one update and
counts once (from release 1.3 on, earlier 48-link releases counted two). In
releases 2.x and 3.x the 6-bit link field names no link at or above
``LINKS``, so every valid entry gives an update and ``IGNORED_LINK`` stays
0. The
bank-pair property is computed from the two entries alone, without regard to
``LINKS``.

The region lookup keeps a 256-bit bank-pair map in flops, one bit per region,
set when the region's two committed entries form a bank pair. It is rebuilt
from both banks after every core reset (below), and updated on every commit of
a region entry from the configuration port.

Bitmap rows
-----------

The bitmap holds one 32-bit row per (slot, link): 32 slots x 64 links = 2048
rows in four two-port 512 x 32 banks. The bank is link[1:0] and the row address
is {slot[4:0], link[5:2]}. In release 1.x (``LINKS`` = 48) rows 12 to 15 of
each slot, those of links 48 to 63, are never written. Releases 2.x and 3.x
use every row.

Slots
-----

There are 32 slots. A slot holds an open flag, its first crossing (12 bits),
its window length and its hold countdown.

* When a slot opens, ``HOLD_TIME`` is loaded into its hold countdown, which
  every crossing tick decrements. A crossing tick is every third core cycle,
  from a modulo-3 counter on the gated core clock (it stands still only while
  the core is idle, when no slot is open). A later write of
  ``HOLD_TIME`` therefore applies only to slots opened after it.
* The window length is the latest merged crossing minus the first, plus one,
  taken modulo 3564. It runs from 1 to 16.

**Merge.** A header with crossing C merges into the lowest-numbered open slot
(not closing) whose distance d = (C - first) mod 3564 lies in
0..``MERGE_WINDOW``. The slot's length becomes max(length, d + 1). If no open
slot matches, the header takes the lowest-numbered free slot with first
crossing C and length 1. If no slot is free, the header waits and the walk
stalls until the scoreboard frees one. Because the distance is taken modulo the
3564 crossings of an orbit, crossing 0 merges into a slot opened at 3563 when
``MERGE_WINDOW`` is 1 or more (d = 1, length 2), while crossing 3563 never
merges into a slot opened at 0 (d = 3563).

A new header is matched as soon as it leaves the expander's prefetch
register, while the object before it may still be walking. The 32-way
distance compare is split over two cycles, so a header stalls the walk only
after a short object or right after another header. *Cycle budget of a
walk* gives the bound for each case, also for a slot closing at the same
time (see below).

In cycles, the prefetch register holds one word, and a header enters it in
the cycle after the word before it leaves. An object leaves in the cycle n in
which it is loaded onto the walker, and walks its first position in n + 1.
The header behind it requests its match in n + 1, and its slot is open, and
counts as taken, from n + 3. A header is thus matched as soon as the object
ahead of it has started its walk, and does not wait for the walk to end. It
is matched later only when it reaches the expander later, or when an earlier
match or a close holds the slot table. The event's first object
waits in the prefetch register and is loaded with the last position of the
walk. Example: an object loaded in cycle 100 walks a 3 x 3 window in cycles
101 to 109. The next header requests its match in cycle 101, its slot is
taken from cycle 103, and the event's first object is loaded in cycle 109.
If the header's slot reaches the end of its hold time before that load
(``HOLD_TIME`` 2 allows it), the slot closes empty, the waiting object
requests a new match in the cycle after the close, and the event takes a
second slot from two cycles later. Under the bank-pair traffic of the
testbench every event takes two slots in this way.

**Hold and close.** A slot is due to close when its hold countdown has run
out, and it closes only while no object is walking on it. So a slot closes
only between objects: an object that has started on a slot finishes all its
positions there, even if the hold time runs out halfway. A slot that is not
the current event's slot closes within a few cycles of the tick that ends its
hold time.

The close takes two steps. The slot table proposes it when no match is under
way and the walker's current object is on another slot (or the walker is
idle). The close takes effect in the next cycle, unless the walker has just
loaded an object onto that slot, in which case the proposal lapses and is made
again after that object. An object that would load onto a proposed slot waits
one cycle. When a header match and a close are both waiting, they take turns,
which can delay the match by one cycle.

Closing takes the slot away from the current event and from a header that has
been prefetched and matched to it. Matching again is lazy: the event's next
object matches for the event's crossing, exactly as a header would, and merges
into another open slot or opens a new one. A header whose slot closes before
any of its objects arrives does not match again until an object needs a slot.
The seen map is kept, because every region that the event has already looked
up has gone into the closed slot, whose window covers the event's crossing.

A closed slot takes no further updates. It is handed to the scoreboard 8 core
cycles after its last lookup, when its last update has been written. Closed
slots wait in a 32-entry close-order queue, and the scoreboard takes them one
at a time, oldest first.

An event therefore needs no end marker. Its objects are served as long as they
arrive within the hold time, and a late object simply starts a new slot for
the same crossing. Example: with ``HOLD_TIME`` 10, a header for crossing 200 at
crossing time 0, an object at time 1 and another at time 20 give two packets
for (link, 200, length 1), one per slot.

**Retirement.** The scoreboard scans the closed slot's rows into a
pending-link vector without changing them. It reads the four banks in
parallel, 16 rows each, which takes 16 cycles on idle banks and about 32
under full update traffic. While the scan runs, a round-robin arbiter
picks, among the links found pending so far that have credit, the one
after the last link served (after a reset, the lowest). The
scoreboard takes that link's credit, reads the row again and clears it two
cycles later on port B. A row is cleared only after it has been read for its
packet. One take is in flight at a time, takes start at most once every 3
cycles, and a take has priority over a scan read on its bank. The returned
row is staged, gets its CRC in the next cycle and enters a 4-entry packet
queue. The FIFO writer writes each packet's four words on consecutive cycles
and leaves one idle cycle before the next packet, so the scoreboard delivers
at most one packet per 5 core cycles (41.6 ns) against the 4 ``req_clk``
cycles (49.9 ns) that the request bus takes for one.

The slot becomes free when its pending vector is empty and its rows are
clear. Only one slot is retired at a time, so a pending link without credit
holds back every later closed slot. When all 32 slots are taken, a new header
waits for one to be freed and the walk stalls.

Packet
------

A packet is four 16-bit words, word 0 first:

=======  ==========================================
word     bits [15:0]
=======  ==========================================
0        {link[5:0], length[5:0], crossing[11:8]}
1        {crossing[7:0], mask[31:24]}
2        mask[23:8]
3        {mask[7:0], crc[7:0]}
=======  ==========================================

Crossing is the slot's first crossing and length its window length. The CRC is
CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), no final inversion, over the
56 bits from word 0 bit 15 to word 3 bit 8, most significant bit first. Its
initial value depends on the release:

========  =============  =====================  ==================
release   initial value  CRC of "123456789"     CRC of 56 zero bits
========  =============  =====================  ==================
1.0       0x00           0xF4                   0x00
1.1 on    0xFF           0xFB                   0x44
========  =============  =====================  ==================

With a zero start, a packet whose 56 covered bits are all zero carries CRC 0,
so an all-zero word stream from a stuck or unpowered request bus passes a
receiver's check. Releases 1.1 and later start from 0xFF, so such a stream
fails it. The CRC is affine in its data, and the release 1.1 CRC of any packet
is the release 1.0 CRC XOR 0x44. Only bits 6 and 2 differ.

Worked example, link 10, crossing 1203 (0x4B3), length 2, mask 0x80000101:

=======  ==========================================  ===========  =============
word     fields                                      release 1.0  1.1 and later
=======  ==========================================  ===========  =============
0        link 001010, length 000010, crossing 0100   0x2824       0x2824
1        crossing 10110011, mask[31:24] 10000000     0xB380       0xB380
2        mask[23:8]                                  0x0001       0x0001
3        mask[7:0] 00000001, crc                     0x0190       0x01D4
=======  ==========================================  ===========  =============

The CRC runs over the bytes 28 24 B3 80 00 01 01 and gives 0x90 in release
1.0 and 0xD4 in every later release. The model computes this in
``packet_words`` and its tests check it. Release 1.1 was built as an ECO on
the routed release 1.0 database, and its RTL, model and testbench changes are
the patches in ``eco/crc/``, which the sources of every later release take.

Credit, drain and throttle
--------------------------

The scoreboard emulates each front end's derandomizer, which accepts
``DEPTH`` requests and works one off every ``DRAIN[link]`` crossings. It keeps,
per link, the number of credits in use, and a link has credit while that
number is below ``DEPTH`` (1 to 15).

* A packet takes one credit when the scoreboard commits to building it. A link
  without credit is skipped by the arbiter.
* A packet's drain time starts when its last word has left the packet FIFO,
  not when it is built. The core keeps the links of the queued packets in FIFO
  order and learns from the synchronized read pointer when a whole packet has
  gone. The link's drain timer then runs ``DRAIN[link]`` crossings, and one
  credit returns at its end. When several packets of one link have left, their
  drain times run one after the other.
* The list holds 128 links, one per packet that the FIFO can hold, and a
  packet starts into the FIFO only while the list holds fewer than 128. The
  FIFO frees a packet's words once its read side has prefetched them, before
  the list gives up that packet's link, so room in the FIFO alone would let
  a new packet overwrite the oldest link. With the FIFO full the scoreboard
  waits, no packet is lost, and every credit returns one drain time after its
  own packet (from releases 1.3, 2.3 and 3.1 on). Earlier releases could
  lose a link's credit for good there, or return another link's early.
* The timer takes the value of ``DRAIN[link]`` when it starts and counts
  crossing ticks, so a write of ``DRAIN`` applies from the next drain time.
  Because start and end both fall on ticks, a drain can run up to one
  crossing longer than ``DRAIN[link]``. Counted from the pins, a credit returns
  no earlier than ``DRAIN[link]`` crossings after the last word of its packet
  appeared on ``req_data`` and no later than ``DRAIN[link]`` + 2 crossings
  after. The core must not count a packet as gone before its last word has
  reached the pins.
* ``DEPTH`` 0 acts as 1, ``DRAIN`` 0 acts as 1. ``DRAIN`` resets to 0, so
  every served link's drain time must be programmed before traffic (see
  *Configuration after rst_n* under *Resets*).
* Because the scoreboard counts credits in use, a write of ``DEPTH`` acts at
  once. Raising it frees credits at once. Lowering it below the number in use
  keeps the link without credit until enough credits have returned.
* After ``rst_n`` no credit is in use. After a core soft reset every link
  starts with ``DEPTH`` credits in use and ``DEPTH`` returns owed, because the
  front ends may still hold requests from before the reset. No drain timer
  runs during the bank clear, so the owed returns run one drain time after
  another from the end of the clear.
* A reset of the packet FIFO by the request domain drops the packet that the
  scoreboard is writing into it. Its credit returns at once, and its row has
  already been cleared, so that request is lost. Packets waiting in the
  scoreboard's packet queue are written once the FIFO is ready again. The
  packets inside the FIFO are lost, and the core flushes its list of their
  links and returns each credit at once, because the front end never
  accepted them. A packet whose last word left just before the reset, before
  the core had counted it (the read count takes a few core cycles to cross),
  is flushed with the list too. Its credit returns at once rather than a drain
  time later, so right after a request-domain reset a front end can receive
  one request more than the emulation allows. We accept this because the
  window is a few core cycles and the reset is a recovery action.
  ``PACKET_COUNT`` counts only packets published into the FIFO. After a core
  reset the credits restart as above.

``req_throttle`` is high while any link below ``LINKS`` has ``DEPTH`` or more
credits in use, and while the core domain is in reset or clearing its banks.
In releases 2.1 and later it is also high while none of the 32 slots is
free. A slot counts as taken from the cycle in which a header opens it until
the scoreboard frees it after its last packet. The conditions are ORed in front
of the scoreboard's throttle register (``throttle_core``) in the core domain,
which is synchronized into ``req_clk`` on the always-on branch and leaves
through the same delay line and output flop arrangement as the data. It
follows a change of the core's condition within 4 ``req_clk`` cycles plus 8
core cycles, and ``STATUS[0]`` reads the same register.

With the slot condition, a header that finds every slot taken waits (see
*Cycle budget of a walk*) and takes the first slot that is freed, 1 to 3 core
cycles later, so the table is full again. The slot condition drops for those 1
to 3 cycles (8 to 25 ns), and the synchronizer may pass that dip to the pin as
one or two low ``req_clk`` cycles or not at all. The testbench allows the dip
where a slot frees with a header waiting, and checks the fall within the bound
only where a slot frees with none waiting.

Releases 1.x and 2.0 raise no throttle for a full slot table. The walk then
stalls, the object FIFO fills, and words are dropped and counted in
``DROPPED_WORDS`` before the trigger processor is told anything.

Why drain on leave: with ``DEPTH`` 1, ``DRAIN`` 60 and fifty packets queued
ahead (two crossings each), a credit that returned 60 crossings after the build
would let a second packet for the same link leave two crossings after the first
and overflow the front end. The model's tests emulate every front-end
derandomizer on the packets as they leave (``derandomizer_overflows``), and
the testbench checks on the request bus that a credit returns one drain time
after its packet left and that the link's next packet leaves no earlier.


Units and pipeline
==================

====================  ======================================  ===============  ==================================================
unit                  module                                  clock            notes
====================  ======================================  ===============  ==================================================
object receiver       ``obj_receiver``                        obj_clk          DDR capture at the west pads, framing check
object FIFO           ``obj_fifo``                            obj_clk to core  2P 256 x 32, Gray pointers, discard rule
cone expander         ``cone_expander``                       core             prefetch, window walk, seen maps, bubbles
slot table            ``slot_table``                          core             32 slots, two-cycle crossing match, hold and close
region lookup         ``region_lookup``                       core             two 1P 256 x 48 banks, bank-pair map
bitmap engine         ``bitmap_engine``                       core             four 2P 512 x 32 banks, read-modify-write
scoreboard            ``scoreboard``                          core             scan, arbiter, credits, packet builder
packet FIFO           ``pkt_fifo``                            core to req_clk  2P 512 x 16, publishes whole packets
request transmitter   ``req_transmitter``                     req_clk          request bus, throttle flop
SPI slave             ``spi_slave``                           sclk             mode 0 frames, request and done toggles
configuration         ``cfg_regs``                            core             registers, counters, region entry access
clock control         ``occ``, ``clock_gate``, ``clock_mux``                   one OCC and one idle gate per fast clock
synchronizers         ``sync_2ff``, ``reset_sync``                             every crossing
request output delay  ``delay_line``                          req_clk          hold delay on every request output
====================  ======================================  ===============  ==================================================

Every crossing between clocks goes through ``sync_2ff`` or ``reset_sync``, and
every SRAM, clock gate and clock mux through its wrapper. The SRAM wrappers tie
``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs off. Every macro output is
registered in flops placed at its pins, with no logic between, because the
slow-corner clock-to-output of the macros (6.56 ns for a bitmap bank, 6.36 ns
for the packet FIFO, 5.25 ns for the object FIFO and 5.26 ns for a region bank)
leaves too little of the 8.317 ns period for anything else.

The object FIFO's read side fills a 3-word buffer ahead of the expander,
limited by credits, and delivers one word per core cycle sustained. The
packet FIFO's write pointer crosses to ``req_clk`` in whole packets, as an
8-bit Gray count, so the read side never sees part of a packet. The core side
learns how many packets have left from the read side's count of whole packets
(``packets_left``), which returns to 0 after a FIFO reset.

Request output delay
--------------------

The request outputs (``req_data``, ``req_valid``, ``req_throttle``) are
launched on the rising edge of ``req_clk``, and ``req_clk_out`` is ``req_clk``
forwarded through an equal pad. The receiver needs each value stable from
5.6 ns before the rising edge of ``req_clk_out`` at the pins to 1.0 ns after
it. Every request output therefore passes a ``delay_line`` of eight
``sg13g2_dlygate4sd3_1`` cells after its output flop, placed in a row at its
pad and kept by the layout as drawn.

The window follows from these parts, with the sign-off derates (5% OCV) and
uncertainty (0.374 ns setup, 0.05 ns hold):

=================================================  ==============  ==============
part (ns)                                          slow, setup     fast, hold
=================================================  ==============  ==============
launch clock at the output flops (L)               1.73 to 1.77    0.78 to 0.81
flop clock-to-output (t)                           0.34            0.15
forwarded clock at its pad's input (C)             1.64 to 1.81    0.75 to 0.83
pad, data edge (P)                                 4.90 to 4.97    1.54 (fall)
pad, clock rising edge into 10 pF (K)              4.75            2.04
=================================================  ==============  ==============

Hold at the fast corner needs L + t + D + P >= C + K + 1.0 + 0.05, so the
delay line D must give at least 1.45 to 1.53 ns there, depending on where the
tree taps the forwarded clock. The falling data edge leaves the pad 0.5 ns
sooner than the clock's rising edge, which is why equal pads are not enough.
Setup at the slow corner needs L + t + D + P <= C + K + 12.475 - 5.6 -
0.374, so D may be at most about 5.5 ns there. One cell gives about 0.24 ns
at the fast corner and 0.60 ns at the slow one. Six cells (1.50 ns) leave
less than the flow's 0.1 ns hold margin, and the flow's repair then padded
every output with its own cells. Nine would leave no setup margin. Eight
cells give 1.97 to 2.19 ns at the fast corner and 4.69 to 5.06 ns at the slow
one, for hold slack of +0.47 ns and setup slack of +0.46 ns, the most even
split (``make request-window``, run 017). The flow's own checks fail if any
request output reaches its pad through other cells than its own eight delay
cells.

Lookup to bitmap write
----------------------

A region lookup reaches its bitmap write within 7 core cycles of its map read.
Counting the map read as cycle n:

=======  ==============================================================
cycle    stage
=======  ==============================================================
n        expander presents the region, both region banks are read
n+1      region entries registered at the bank pins
n+2      entries combined, link check, lanes formed
n+3      update lanes registered (``upd0``, ``upd1``) towards the engine
n+4      update registered in the engine, bank read on port A
n+5      read data registered at the bank pins
n+6      forward compare, select, OR, write on port B
n+7      write of the second update of a bank-pair region
=======  ==============================================================

The front end's share is at most 3 cycles from map read to update lane (4 for
the second update of a bank pair), the engine's 3 cycles from lane to write.
Each side asserts its share in the RTL (``region_lookup`` from map read to
lane, ``bitmap_engine`` from bank read to write), and the whole bound is their
sum. Nothing after the walk stage ever stalls, so the bound holds under any
load.

Forwarding
----------

A row read in cycle k is written in cycle k + 2. The read in cycle k therefore
misses the two writes still in flight, those of the updates read in cycles
k - 2 and k - 1 of the same bank. In its merge cycle each update compares its
row address with those two writes and, on a match, takes the newest matching
write data instead of the SRAM data before the OR. Two updates to one row in
consecutive cycles, or two cycles apart, thus both land. This compare, the
select and the 32-bit OR sit in one cycle between the registered read data and
the write port.

Bank sequencing and bubbles
---------------------------

In one cycle the two lanes never name the same bitmap bank. The only lookup
whose two updates share a bank is a bank-pair region, and the walker leaves a
bubble (a cycle without a map read) after it, so its second update takes the
lane slot of the bubble one cycle later. The bit comes from the bank-pair map,
which the walker reads before the region's map read, so no bubble is ever
inserted late.

A region entry read from the configuration port takes both region banks for
one cycle and holds the walk for that cycle. A commit (word 2 of an entry)
also changes the bank-pair bit of its region, which depends on the other
bank's entry, so the walk is held for 4 cycles while that entry is read and
the new bit is set. A lookup before the commit uses the old entry, a lookup
after it the new one.

Scoreboard and bank ports
-------------------------

An update uses port A of its bank in its read cycle and port B two cycles
later. The scoreboard may read port A of a bank in any cycle in which no update
reads that bank, and then owns port B of that bank two cycles later, which no
update can want. Its scan reads need only port A, the packet reads port A and
port B for the clear. When the scoreboard has been blocked for 16 cycles, it
raises ``bubble_req``. A cycle counts as blocked while a take waits for its
bank, or, with no take waiting, while scan reads wait and none is accepted. The walker inserts one bubble as soon as it can (at
most one every four cycles while the request stays high), and the empty
port-A cycle reaches the banks four cycles later. An update in flight is never
displaced. The scoreboard touches closed slots only, which take no updates, so
its rows never meet an update's row.

Arbiter and throttle at 64 links
--------------------------------

At 64 links the scoreboard's credit arbiter and the OR of the links' credit
states into ``req_throttle`` are the core's widest fanouts, and the
requirements list them as a risk. In release 2.0 they met timing with
margin, so nothing was done to them, and the later 64-link releases keep
them as they are. ``make derivative-wide-paths`` gives their worst setup
slack at the slow corner, against the 8.3167 ns period (release 2.0):

=====================  ===========
path end               setup slack
=====================  ===========
arbiter, first stage   +2.746 ns
arbiter, second stage  +4.888 ns
priority mask          +2.682 ns
throttle OR            +2.307 ns
=====================  ===========

Release 2.0's worst setup slack was +0.517 ns, into the SRAM inputs, and its
worst hold slack +0.044 ns (run 020).

Cycle budget of a walk
----------------------

==================================================  =========================================================
item                                                core cycles
==================================================  =========================================================
window position (looked up or seen)                 1
bubble after a bank-pair region                     1
scoreboard bubble                                   1 (at most one every 4)
region entry read from SPI                          1
region entry commit from SPI                        4
header after an object of n = 1 to 3 positions      up to 3 - n, or 4 - n when a slot closes at the same time
header after an object of 4 or more positions       0
header right after a header                         up to 3, or 4 when a slot closes at the same time
header with no free slot                            until a slot frees
==================================================  =========================================================

In releases 2.1 and later, ``req_throttle`` is high while a header
waits for a slot (*Credit, drain and throttle*).



Timing in the reference model
=============================

The model runs cycle by cycle in core cycles, with three core cycles per
crossing. Stimulus times are given in crossings: a word's time is the
``obj_clk`` cycle in which its falling-edge half is on the pins. The model is
run twice, with the early and the late end of every latency that this document
leaves open:

==============================  =========  ========
latency (core cycles)           early      late
==============================  =========  ========
word from pins to expander      3          12
header walk cost                0          3
scoreboard bubbles              none       one in 4
last lookup to slot hand-off    8          8
scan of a slot                  16         40
packet build                    4          10
register or region write        3          24
==============================  =========  ========

The late header walk cost is one cycle short of the chip's bound for a
header right after a header while a slot closes (*Cycle budget of a walk*).

The model builds one packet at a time, so its packet build stands for both
the scoreboard's latency from take to publish (about 10 cycles) and its rate
(one packet per 5 cycles). A request-domain reset drops the packet that the
model is building, while the scoreboard may still hold it in its packet queue
and send it later. Packets from before a reset are therefore only possible
ones in the comparison.

The two runs must give the same packets. In addition, every timing-dependent
decision (an object starting on an open slot, an object finding its slot
closed, a header matched against a slot, a write into an almost full object
FIFO) is checked against its limit, and a decision within 12 core cycles
(4 crossings) of it is flagged. ``RrcModel.expected_packets()`` raises
``AmbiguousStimulus`` in either case. The testbench therefore keeps its
stimulus 4 crossings or more away from every hold-time boundary, or compares
against ``expect()``, which gives the packets that both runs produce (certain)
and those that either produces (possible). For resets, packets of events whose
header arrived after the reset ended are compared with ``Result.multiset``.

A short example of its use::

    from model.rrc_model import Config, RegionEntry, RrcModel

    regions = {(0, 0x35): RegionEntry(True, 4, 0x0000000F),
               (1, 0x35): RegionEntry(True, 8, 0x000000F0)}
    model = RrcModel(Config(windows={1: (1, 1)}), regions)
    model.add_event(10, 1203, [(1, 0x35, 0x50, 7)])
    expected = model.expected_packets()     # Counter of Packet(link, crossing, length, mask)
    words = [packet.words() for packet in expected.elements()]

``Result.throttle`` lists the intervals (in core cycles) in which the model
holds throttle high, and ``derandomizer_overflows`` checks the packets seen on
the request bus against the front-end derandomizers.


Clocks and modes
================

============  ===========  ===========  =================================================
clock         source       period (ns)  domain
============  ===========  ===========  =================================================
core_clk      north pad    8.3167       expander to scoreboard, configuration
req_clk       north pad    12.475       request transmitter, packet FIFO read side
req_clk_out   east pad     12.475       forwarded copy of req_clk
obj_clk       west pad     24.95        object receiver, object FIFO write side
sclk          south pad    100          SPI slave (10 MHz)
scan_clk      north pad    40           every register in shift, obj_clk and sclk domains
                                        in capture
============  ===========  ===========  =================================================

All clocks are asynchronous to each other in every mode. ``req_clk`` runs at
twice the bunch clock and ``core_clk`` at three times, but the board gives no
phase relation and 3:2 is no divider ratio. Setup uncertainty is 3% of each
period and hold uncertainty 50 ps.

=========  =========  =======  =============================================
mode       test_mode  scan_en  clocks
=========  =========  =======  =============================================
func       0          x        functional clocks, OCC outputs unbroken
shift      1          1        scan_clk everywhere, both OCCs pass it
capture    1          0        two functional-rate pulses from each OCC,
                               scan_clk on the obj_clk and sclk domains
=========  =========  =======  =============================================

The constraints of each mode define their clocks on the ports, so every
budget at the pads counts from the clock edge at its own pin:

=========  ==========================================================================
mode       clocks defined
=========  ==========================================================================
func       core_clk, req_clk, obj_clk, sclk, scan_clk, and req_clk_out as a clock
           generated on its output port
shift      scan_clk, and core_clk and req_clk for the OCCs' own flops
capture    core_clk, req_clk, req_clk_out, scan_clk
=========  ==========================================================================

``scan_en`` and ``test_mode`` are held by case analysis in every mode. That
``scan_en`` has settled before the capture pulses rests on the OCC's two-flop
synchronizer and on the tester rules in *OCC test mode*, not on a timed path.

OCC and idle gates
------------------

Each fast clock (``core_clk``, ``req_clk``) has an on-chip clock controller
(``u_occ_core``, ``u_occ_req``) and, right behind it, an idle gate
(``u_idle_gate_core``, ``u_idle_gate_req``). The OCC is a pulse gate on the
functional clock followed by a glitch-free mux to ``scan_clk``, built from one
clock gate per branch and an OR of the two branches:

* The functional branch is enabled by a select made of two flops on the
  falling edge of the functional clock. Shift (``test_mode`` and ``scan_en``
  high) clears both at once, and the select returns on the second falling
  functional edge after shift ends.
* The scan branch has no select flop. Its gate is enabled by ``test_mode``
  and ``scan_en`` and not the functional select, and the gate's own latch,
  open while ``scan_clk`` is low, acts as the select. The first shift pulse
  after ``scan_en`` rises thus gets through. The tester must change
  ``scan_en`` only while ``scan_clk`` is low.

The OCC's pulse counter and ``scan_en`` synchronizer run on the ungated
functional clock and are not scanned. They are reset by ``rst_n`` through
their own ``reset_sync``, and the functional select with them, so the OCC
output is stopped while ``rst_n`` is low and starts about 3 functional cycles
after it rises. CTRL soft resets do not stop it. Behaviour:

* func: the OCC output is the functional clock, unbroken while ``rst_n`` is
  high, whatever the idle gate does.
* shift: the OCC output is ``scan_clk``. No functional pulse gets through.
* capture: after ``scan_en`` falls, the OCC synchronizes it with two flops on
  the functional clock and waits for the functional select to return. It then
  opens the pulse gate for exactly two functional cycles and closes it until
  ``scan_en`` has risen and fallen again. Every
  capture request thus gives exactly two functional-rate pulses (launch and
  capture).

The OCC simulation checks all three: two pulses per capture request over
several requests, none in shift, and an unbroken clock in func through idle
periods.

The idle gate (``clock_gate`` with ``sg13g2_slgcp_1``) is forced open by
``test_mode`` on its test enable. In releases 1.x and 2.x the idle gates are
the only clock gates outside the OCCs. Releases 3.x add the register gates
below them (*Register clock gates*). The always-on branches ``core_clk_occ`` and ``req_clk_occ`` leave
between the OCC and the idle gate, so in capture they get the same two pulses.
They clock only the wake logic, the SPI request synchronizer, the reset
synchronizers of their domain, every synchronizer of the two FIFOs' reset
handshakes and pointers, the throttle synchronizer and output flop, and the
forwarded ``req_clk_out``.

The core idle gate is open while any of these holds:

* the object FIFO is not empty (core view)
* a slot is open, closing, retiring or has pending rows, or a packet is being
  built
* the packet FIFO is not empty (core view)
* any link has a credit in use, so a return is owed or a drain time runs
* the bank clear or the bank-pair map rebuild runs
* the throttle register is high, so that it takes the end of the bank clear
  after ``rst_n``, when no credit is owed (from releases 1.3, 2.3 and 3.1 on)
* an SPI request is pending
* a reset or FIFO reset handshake of any domain is in progress, or a soft-reset
  bit is set

The ``req_clk`` idle gate is open while the packet FIFO is not empty (request
view), a packet is leaving, or a reset is in progress. With no objects, no open
slots and every credit refilled, both gates close, and that is the state in
which idle power is measured.

The insertion delay from the ``core_clk`` and ``req_clk`` pads to every flop and
macro clock pin, through pad, OCC, idle gate and tree, must stay within
3.5 ns, and the skew within each domain within 0.6 ns. ``core_clk`` reaches
twelve macro clock pins: both ports of the four bitmap banks, the two region
banks, port B of the object FIFO and port A of the packet FIFO.

The eight registers of each OCC take the pad's clock ahead of the gates and
clock nothing but the OCC, so the clock report keeps them as a group of their
own (``core_clk/occ``, ``req_clk/occ``), held to the same insertion and skew
limits. Two of them are falling-edge registers that select the clock
glitch-free, and the pad passes the falling edge about 0.9 ns after the rising
one at the slow corner (0.6 ns at the fast corner). The layout therefore
delays the six rising-edge registers with buffers until the gap is under
0.1 ns at the slow corner, which leaves about 0.25 ns at the fast corner
(run 017). The object receiver's falling-edge registers are balanced the
same way.

Register clock gates (releases 3.x)
-----------------------------------

Releases 3.1 and 3.2 have release 2.3's function at the pins, cycle by cycle, but most
registers behind the idle gates are clocked only when they load. Each group
of registers sits behind a ``clock_gate`` (``sg13g2_slgcp_1``), named
``u_gate_<group>`` in its unit, whose enable covers every cycle in which
release 2.3 would give any register of the group a new value. The
registers keep release 2.3's next-state logic, so in every cycle they hold
exactly release 2.3's value. A few pipeline data registers load only with
their valid bit, where their value in other cycles reaches no output and no
other register (listed below). Enables come from registers or from one or
two levels of logic, because a gate's enable must settle before the clock
reaches the gate, which is earlier than at its flops by the gate's own
subtree.

A gate serves at least 8 bits. Groups with different load conditions share
one gate whose enable is the OR of their conditions, and each keeps its own
feedback mux where its condition is narrower. Every gate also opens while
its unit is in reset, as a flop of the unit (``in_reset``, and
``rd_in_reset``, ``wr_in_reset`` or ``cfg_in_reset`` by domain) tells. The
flop is set by the unit's reset and cleared on the first edge after it, so
the reset net itself drives reset pins alone and keeps its tree. Registers
without a reset then load a known value during reset, as they did on every
edge in release 2.3, and a gate whose enable reads such registers cannot
start from an unknown state.
Registers with a reset take their reset value on a clock edge in
simulation, which the testbench's reset from time zero needs (the silicon
needs no edge).

=======================  =====  =======  =====================================================
unit                     gates  bits     groups and enables
=======================  =====  =======  =====================================================
scoreboard               90     2,529    one gate per link over its 20 counter bits (``used``,
                                         ``owed``, ``drain_timer``, ``expire``, ``waiting``),
                                         open on a take request for the link, an event or
                                         give-back for it, its expiry, a tick while its timer
                                         runs, a drain start or ``owe_all``; ``list_link`` in
                                         16 gates of 8 entries on ``publish``; the four packet
                                         buffers on their write; staged packet, take, word,
                                         list, scan and slot registers on their own conditions
configuration registers  20     1,159    service registers while a request is pending; control,
                                         window and eight drain-time gates of 8 links, each
                                         open on an SPI write into its block; error and
                                         performance counters on their events or a clear
slot table               67     1,075    per slot, the hold counter and the entry; the match,
                                         close-order and hand-off registers
FIFOs and transmitter    13     284      read buffers by entry, read pointers, packets read,
                                         the object FIFO's pin register and prefetch control,
                                         and the transmitter's data flop and word count, open
                                         on ``send`` or while it still holds data
bitmap engine            29     1,066    per bank, the issue, fetch, merge, read-data, return,
                                         last-write and prior-write stages; the bank clear
region lookup            7      550      entry, update, slot, map-source, init, read-data and
                                         pair-map registers
cone expander            22     637      word, match, event, position, window and look
                                         registers; each seen map in 32-region words
total                    248    7,300    of 8,143 register bits
=======================  =====  =======  =====================================================

These registers load only with their valid bit, and their value in other
cycles reaches no output: the bitmap engine's ``last_write_*`` and
``prior_write_data``, the region lookup's ``region_d*``, ``read_bank_d*``,
``commit_bank_d*`` and ``second_*``, and the object FIFO's ``pin_data``.

Left on every edge are the synchronizers, reset synchronizers, OCCs and
object receiver, the object FIFO's write side on ``obj_clk`` (which has no
idle gate), the scoreboard's arbiter pipeline, which holds a fresh result
of all 64 links each cycle, and groups of fewer than 8 bits.

Every gate's test enable is ``scan_en``. In shift every gate is open and the
chains shift as in release 2.3. In capture (``scan_en`` low) each gate
follows its functional enable, so a register whose group does not load in
the launch or capture cycle keeps its scanned value. In func ``scan_en`` is
held low. The gates sit below the core and request idle gates, and the
insertion and skew limits above count through them.

Resets
======

``rst_n`` (north pad) resets every domain and every configuration register.
It is asserted asynchronously and released through a ``reset_sync`` in each
domain. Three soft-reset bits in ``CTRL`` reset one domain alone. They are core
register bits reset by ``rst_n`` only, set and cleared by software, and each
drives its domain's ``reset_sync`` together with ``rst_n``. While
``test_mode`` is high the soft-reset bits are kept off the domain resets,
because they sit on the scan chains. No port accepts a transfer while the
logic behind it is in reset.

Each reset synchronizer drives its domain's reset pins through a buffer tree
that the layout builds after global placement. Sinks are grouped by place,
at most eight to a buffer, and each level up groups the buffers of the level
below within twice the span, so every net of the tree is short for its
driver and every sink sits the same number of buffers below its
synchronizer. The last buffer stands next to the synchronizer. In run 017
(release 1.0) the core reset reaches its 3,605 sinks through five levels, the
configuration reset its 1,114 sinks through four, and the ``rst_n`` pad net
its 43 loads through two. Repair steps may neither resize the buffers nor
buffer their nets.
Recovery and removal are timed by sign-off at both corners, and
``make reset-report`` lists the depth, arrival and slacks of every tree.

A two-clock FIFO is reset whole when either side's domain is in reset. The
side in reset raises a reset request to the other side and holds it until
the other side acknowledges it. Each side becomes active again only after
the acknowledge has fallen, both pointers restart at 0, and neither side
accepts a transfer before then. Every synchronizer of this handshake and of
the pointers runs on the always-on clock branches, so the handshake
completes with the idle gates closed.

================  ===========================================================
reset             effect
================  ===========================================================
``rst_n``         everything, configuration back to reset values. The OCC
                  outputs stop until shortly after the release. The core
                  writes every region entry to 0, which is invalid (256
                  cycles), and clears the bitmap banks (512 cycles, in
                  parallel). No credit is in use. Throttle is high until
                  the clear ends.
obj (CTRL[0])     object receiver and the whole object FIFO. Words in the
                  FIFO are lost. Words on the bus are ignored and not
                  counted while the obj_clk domain is in reset. They are
                  dropped and counted in ``DROPPED_WORDS`` until both FIFO
                  sides are active, and then the write side discards words
                  until the next header.
core (CTRL[1])    expander, slot table, lookup pipeline, bitmap engine,
                  scoreboard and both FIFOs (whole). Open and retiring slots
                  and queued packets are lost. Configuration, counters and
                  the region banks keep their contents. When the reset is
                  released, the bitmap banks are cleared and the bank-pair
                  map rebuilt from both region banks in the same 512 cycles,
                  and no object is read until both end. Every link starts
                  with ``DEPTH`` credits in use and ``DEPTH`` returns owed.
                  Throttle is high from the reset to the end of the clear.
                  The expander leaves reset with no current event and
                  discards objects until a header, counting them in
                  ``DROPPED_WORDS``.
req (CTRL[2])     request transmitter and the whole packet FIFO. Packets in
                  the FIFO are lost and their credits return at once. The
                  scoreboard drops the packet it is writing and returns its
                  credit. A packet that was leaving is cut off and
                  ``req_valid`` falls. ``req_clk_out`` keeps running.
                  The throttle flop resets high, so ``req_throttle`` is high
                  until the domain is out of reset and then follows the core.
sclk              ``spi_cs_n`` high resets the frame logic (bit counter,
                  shift register) asynchronously and aborts a frame. A write
                  whose 16th data bit was not sampled is not performed. The
                  request and done toggles and the held words are reset by
                  ``rst_n`` alone, so a frame boundary never causes a
                  request.
================  ===========================================================

No reset release waits for ``sclk``, which runs only inside frames.

The packet FIFO publishes its write pointer only after the fourth word of a
packet, so a reset of either side drops whole packets. When a reset of the
FIFO cuts off a packet that the builder has started, the FIFO raises
``wr_abort`` and the builder drops the packet and restarts at a packet
boundary. On the bus, ``req_valid`` is low for at least one cycle between a
cut-off packet and the next one, and a receiver restarts its word count when
``req_valid`` is low.

**First SPI frame after rst_n.** The first frame may start 1 us after
``rst_n`` rises. This covers the release of every ``reset_sync`` (two cycles of
the slowest clock in the path) with a wide margin. A frame reaches the core
no earlier than its 24th bit (a read, 3.4 us after the release at the
earliest) or its 40th bit (a write, 5.0 us). Both are after the region bank
initialization (256 core cycles, 2.1 us) and the write after the bitmap clear
(512 cycles, 4.3 us). Register accesses are served during the clear. A
region entry commit waits until the region bank initialization after
``rst_n`` has ended, and reads are served during it.

**Configuration after rst_n.** After ``rst_n`` every register holds its
reset value and every region entry is 0 (invalid, link 0, mask 0).
Software configures the chip over SPI before the trigger processor sends
objects:

#. Read ``LINKS_CFG``, the number of links served (48 in releases 1.x, 64 in
   releases 2.x and 3.x).
#. Write ``WINDOW`` of every object type in use, ``MERGE_WINDOW``,
   ``HOLD_TIME`` and ``DEPTH``.
#. Write ``DRAIN[l]`` for every link l from 0 to ``LINKS_CFG`` - 1. One frame
   from address 0x0100 does it.
#. Write the region entries.
#. Wait until ``req_throttle`` is low, which it is once the bank clear has
   ended, then let the trigger processor send traffic.

``DRAIN`` resets to 0, which acts as one crossing. A link whose ``DRAIN`` is
left at its reset value gets its credit back almost as soon as its packet has
left, so it hardly ever throttles, and its front end can be sent more requests
than it holds. This matters when a release 1.x configuration is loaded into a
64-link release (2.x or 3.x). A region map written for release 1.x that names
links 48 to 63 makes no packets for them on the 48-link chip (the updates are
counted in ``IGNORED_LINK``), but it makes packets for them on the 64-link
chip, and a configuration that programs ``DRAIN`` of links 0 to 47 only leaves
those links unthrottled. A release 1.x configuration is therefore not enough
for the 64-link chip. Taking the link count from ``LINKS_CFG`` gives one
sequence for every release. The derivative's testbench fails any phase that
starts with a ``DRAIN`` below ``LINKS_CFG`` not written since ``rst_n``, and
its credit case shows ``req_throttle`` for link 63 (``DEPTH`` 1, ``DRAIN``
700) falling one programmed drain time after the link's packet has left.

**Region entries during a core soft reset.** The configuration path, region
entry access included, is reset by ``rst_n`` alone. Entries can therefore be
read and written while the core is in soft reset, and the map rebuild after
the release picks them up. During the rebuild, reads and commits are served
and the rebuild pauses for each.


Pad ring and die
================

========  ==========================================================  ===========================
edge      signal pads                                                 supply pads
========  ==========================================================  ===========================
west      obj_clk, obj_valid, obj_data[15:0]                          IOVDD, IOVSS, VDD, VSS
east      req_clk_out, req_valid, req_throttle, req_data[15:0]        3 IOVDD, 3 IOVSS, VDD, VSS
south     sclk, spi_cs_n, spi_mosi, spi_miso                          IOVDD, IOVSS, VDD, VSS
north     core_clk, req_clk, scan_clk, rst_n, test_mode, scan_en,     IOVDD, IOVSS, VDD, VSS
          scan_in[5:0], scan_out[5:0]
========  ==========================================================  ===========================

Inputs use ``sg13g2_IOPadIn``, the east outputs ``sg13g2_IOPadOut16mA`` and
``spi_miso`` and ``scan_out`` ``sg13g2_IOPadOut4mA``. The east edge carries the
request bus with its own supply: 19 outputs switching into 10 pF need an IO
supply pair for about every six outputs to hold the ground bounce, so it holds
27 pads, the most of any edge (west 22, north 22, south 8).

Along each edge the pads stand in the order below, which is the order of the
layout's pad lists. Positions count from the west end of the north and south
edges and from the south end of the east and west edges, and the pad cells are
named without their ``sg13g2_`` prefix. The east edge spreads its three IO
supply pairs along the request bus.

========  ========  ======================================================  ============
edge      position  pads                                                    pad cell
========  ========  ======================================================  ============
west      1         IOVSS                                                   IOPadIOVss
west      2..9      obj_data[0] to obj_data[7]                              IOPadIn
west      10        VDD                                                     IOPadVdd
west      11..12    obj_clk, obj_valid                                      IOPadIn
west      13        VSS                                                     IOPadVss
west      14..21    obj_data[8] to obj_data[15]                             IOPadIn
west      22        IOVDD                                                   IOPadIOVdd
east      1         IOVDD                                                   IOPadIOVdd
east      2         IOVSS                                                   IOPadIOVss
east      3..8      req_data[0] to req_data[5]                              IOPadOut16mA
east      9         IOVDD                                                   IOPadIOVdd
east      10        IOVSS                                                   IOPadIOVss
east      11..13    req_data[6] to req_data[8]                              IOPadOut16mA
east      14        VDD                                                     IOPadVdd
east      15        req_clk_out                                             IOPadOut16mA
east      16        VSS                                                     IOPadVss
east      17..19    req_data[9] to req_data[11]                             IOPadOut16mA
east      20        IOVDD                                                   IOPadIOVdd
east      21        IOVSS                                                   IOPadIOVss
east      22..27    req_data[12] to req_data[15], req_valid, req_throttle   IOPadOut16mA
south     1         IOVDD                                                   IOPadIOVdd
south     2         IOVSS                                                   IOPadIOVss
south     3..5      sclk, spi_cs_n, spi_mosi                                IOPadIn
south     6         spi_miso                                                IOPadOut4mA
south     7         VDD                                                     IOPadVdd
south     8         VSS                                                     IOPadVss
north     1..6      scan_in[0] to scan_in[5]                                IOPadIn
north     7         IOVDD                                                   IOPadIOVdd
north     8         IOVSS                                                   IOPadIOVss
north     9..11     test_mode, scan_en, rst_n                               IOPadIn
north     12        VDD                                                     IOPadVdd
north     13..14    core_clk, scan_clk                                      IOPadIn
north     15        VSS                                                     IOPadVss
north     16        req_clk                                                 IOPadIn
north     17..22    scan_out[0] to scan_out[5]                              IOPadOut4mA
========  ========  ======================================================  ============

No supply pad abuts another pad or a corner. ``make pad-pairs`` places every
ordered pair of the chip's seven pad cells side by side from the kit's pad
layout, abutting and with one 1 um IO filler (``sg13g2_Filler200``) between,
and runs the kit's main and maximal DRC decks on them (run 043). Abutting,
seven pairs break rules of the main deck: an IOVdd pad with an IOVdd, IOVss,
Vdd, Vss or input pad against its right-hand side (its x axis before
placement) breaks the contact space rule (Cnt.b, 0.18 um), two Vdd pads
break it too, and IOVdd and Vdd pads against each other break the TopVia2
space rule (TV2.b). With the filler between, no pair breaks any rule of
either deck. The floorplan places every pad by position: 1 um goes to each gap
beside a supply pad or corner first, and the rest of the edge to its
narrowest gaps, one micron at a time. The east edge so has 1 um beside each
of its eight supply pads (13 gaps) and none between two signal pads, the
north and west edges gaps of 17 or 18 um, and the south edge 170 or 171 um.
IO fillers fill every gap.

The die follows from the east edge. A pad is 80 um wide and 180 um deep, a
corner 180 um square, and the bond pads and seal ring take 133.5 um on each
side. The kit's seal ring ends 36.4 um from the die edge, and the 70 um bond
pads outside the pad cells then stand 27.1 um inside it: the kit requires
7.5 um (Pad.d) and recommends 25 um for wire bonding (Pad.dR).

* die side = 27 x 80 + 13 x 1 + 2 x 180 + 2 x 133.5 = 2800 um
* inside the corners: 2800 - 2 x 133.5 - 2 x 180 = 2173 um
* core: 2040 um square, with 66.5 um on each side for the core ring and the
  pad-to-core spacing

For comparison, a square core at the starting utilization of 53% would hold
about 0.55 mm2 of cells and 0.93 mm2 of macros in 2.79 mm2, 1.67 mm wide, for a
die near 2.43 mm. So the pad ring sets the die, and the 2.04 mm core runs at
about 36% overall. The layouts measure 42.8% in release 1.0 and 44.3% in
release 2.0, with more cells than the estimate. The macro area is:

=====================  ================================  ==================  ======  ==========
instance               macro                             size (um)           count   area (mm2)
=====================  ================================  ==================  ======  ==========
object FIFO            RM_IHPSG13_2P_256x32_c2_bm_bist   702.8 x 137.0       1       0.096
region banks A, B      RM_IHPSG13_1P_256x48_c2_bm_bist   596.5 x 118.8       2       0.142
bitmap banks 0..3      RM_IHPSG13_2P_512x32_c2_bm_bist   685.5 x 219.8       4       0.603
packet FIFO            RM_IHPSG13_2P_512x16_c2_bm_bist   402.6 x 219.8       1       0.089
total                                                                        8       0.93
=====================  ================================  ==================  ======  ==========

The other edges fill with IO fillers and, where the grid wants them, further
core supply pairs. The cell count is confirmed after the first synthesis, and
the outline stands unless the cells grow past what 2.04 mm holds at 53%.


Floorplan
=========

Data flows from the west pads through the macros to the east pads. Every SRAM
has all its signal pins on one long edge (Metal2, the bottom edge at R0) and
its supply pins on vertical Metal4 stripes. Each is therefore placed at R0
(pins down) or MX (pins up) only, never turned by 90 degrees: turned, its
Metal4 pins would run parallel to the Metal5 grid stripes and never meet them.
Every macro has a 20 um keep-out on each side, and the standard cell rows are
cut back by it.

Floorplan of release 1.x
------------------------

================  ===========  ============  ==========  =========================================
macro             row          orientation   pins face   serves
================  ===========  ============  ==========  =========================================
object FIFO       top, west    R0            down        expander band below
region bank A     top, middle  R0            down        lookup band below
region bank B     top, east    R0            down        lookup band below
bitmap banks 0,1  upper        R0            down        merge channel
bitmap banks 2,3  lower        MX            up          merge channel
packet FIFO       lower, east  MX            up          scoreboard at the channel's east end
================  ===========  ============  ==========  =========================================

The top row (object FIFO, region A, region B) spans the core with 20 um left
at each end and equal gaps of about 52 um between the macros. It sits just
below the north pads, its pins facing down onto the expander and lookup
logic. The four bitmap banks form a 2 x 2 block in the middle, their pin
edges facing one horizontal channel 150 um high, centred at y = 1450 um, that
holds the read registers, forwarding and merge logic of all four banks.
Banks 0 and 1 sit above the channel at R0, banks 2 and 3 below it at MX, with
60 um between neighbouring macros, and the block (two banks and the packet
FIFO, 1894 um) is centred in the core. The
slot table sits at the west end of that channel and the scoreboard at its east
end. The packet FIFO continues the lower bitmap row to the east, mirrored so that
its pins face the channel, and its read data is registered at its pins and carried
east to the request transmitter at the east pads. The object receiver sits at
the west pads, the SPI slave and configuration at the south pads, and the OCCs
and idle gates just inside the north pads next to their clock pads.

The objects thus come in on the west side, go up into the object FIFO, run
east under the top row through the expander and lookup, turn down into the
merge channel, and leave from the scoreboard's east end through the packet FIFO
to the east pads. Cells stay near the macros they serve, so the core domain
spans less than the core and its tree stays within 3.5 ns.

Placement runs at a density of 0.6, with a soft blockage behind the lower
row during global placement. The logic fills the upper two thirds of the
core, and the lower third stays 83 to 96% free (*Padma-RRC integration
notes*, *Later changes and free area*). Global route of release 1.0 ends
1,299 tracks over the routing reserve (run 018), at the 60 um gaps between
the banks, through which the logic above and below the block reaches the
channel.

Floorplan of the 64-link chip
-----------------------------

At 64 links on the release 1.x floorplan, global route of the derivative
ended 76 tracks over the reserve. The 64-link chip therefore has a macro
plan of its own, made for release 2.0 and kept by every later 64-link release, in
which the channel opens to the east and no logic lies below the block, so
that few of the channel's wires pass between the banks. The top
row (object FIFO, region banks A and B under the north pads) stays where it
is. The bitmap block moves into the south-west corner, against the core's
halo, with 100 um between its two bank columns. The channel's west end is
closed, its east end lies open to the scoreboard, and nothing reaches the
channel from below. The packet FIFO moves to the south-east corner, mirrored
with its pins up to the scoreboard and its read side near the east request
pads. Placement runs at a density of 0.45 without the soft blockage, so the
logic spreads over the band between the top row and the block, about
1.25 mm tall, and over the column east of the block.

Positions are the lower-left corners of the placed macros:

=============  ===============================  ===============  ========  ========  ===========
instance       macro                            size (um)        x (um)    y (um)    orientation
=============  ===============================  ===============  ========  ========  ===========
object FIFO    RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  400.40    2262.23   R0
region bank A  RM_IHPSG13_1P_256x48_c2_bm_bist  596.48 x 118.78  1155.30   2280.42   R0
region bank B  RM_IHPSG13_1P_256x48_c2_bm_bist  596.48 x 118.78  1803.30   2280.42   R0
bitmap bank 0  RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  400.40    771.50    R0
bitmap bank 1  RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  1185.68   771.50    R0
bitmap bank 2  RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  400.40    401.73    MX
bitmap bank 3  RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  1185.68   401.73    MX
packet FIFO    RM_IHPSG13_2P_512x16_c2_bm_bist  402.61 x 219.77  1997.36   401.83    MX
=============  ===============================  ===============  ========  ========  ===========

The top row is that of release 1.x. The rest follows from the core box
(380.16, 381.78 to 2419.68, 2419.20 um) and the 20 um halo:

* lower bitmap row: core bottom + halo = 401.78, placed at 401.73 on the
  placement grid;
* channel: from the lower row's pin edge at 401.73 + 219.77 = 621.50 to
  771.50, 150 um high with its middle at 696.5;
* upper bitmap row: from 771.50 to 991.27;
* west bank column: core left + halo = 400.16, placed at 400.40 like the
  object FIFO above it;
* east bank column: 400.40 + 685.49 + 100 = 1185.89, placed at 1185.68;
* packet FIFO: core right - halo - width = 2419.68 - 20 - 402.61 = 1997.07,
  placed at 1997.36, its pin edge at 621.60, level with the lower row's.

The expected utilization follows from release 1.0. Its 0.849 mm2 of
standard cells grows by about 0.06 mm2 at 64 links, to about 0.91 mm2, and
with the SRAMs' 0.929 mm2 over the core's 4.155 mm2 that gives about 44%.
Sign-off measured 44.3% in release 2.0 (run 020).

Global route of release 2.0 on this plan ended 1 track over the reserve (run
020), against 1,299 in release 1.0. The one track is on one gcell edge on
Metal2, at the mouth of the gap between banks 0 and 1, where channel wires
turn north. The
routing layers (Metal1 to Metal5), the power grid and the routing reserve
are those of release 1.x.

Spare cells of the 64-link chip
-------------------------------

The 64-link chip holds 37 groups of spare cells, so that a later fix of the
logic can be made in the metal layers alone. Release 2.1 used three of their
gates for the slot throttle. Releases 2.3 and later have the throttle in their
base layers, so every spare cell is unused again. The gates and flops are
about 1% of the logic cells (407 of release 2.0's 41,064 as sign-off counts
them). The groups are
placed after the scan swap and before global placement, on a 7 x 6 grid over
the core with 150 um margins, and a grid point inside a macro gets no group.
Each group stands in one row, is fixed (FIRM) and keeps its place and names
through the flow. A group holds:

* ten gates, every input tied low and the output unloaded:
  ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
  ``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_xor2_1``, ``sg13g2_mux2_2``,
  ``sg13g2_a21oi_2`` and ``sg13g2_o21ai_1``;
* one scan flop with reset, ``sg13g2_sdfrbp_1``, with D tied low and
  ``RESET_B`` tied high;
* three ``sg13g2_tielo`` cells, at most 8 loads each, and one
  ``sg13g2_tiehi``.

Cells are named ``spare_<row>_<column>_<kind>``, with the kinds ``inv``,
``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``mux2``,
``a21oi``, ``o21ai``, ``flop``, ``tie_high`` and ``tie_low_0`` to
``tie_low_2``. The flow lists every group with its coordinates and region in
``build/padma_rrc64/reports/2_2_spares.rpt``.

The flop's clock is the core's gated clock, the output of the core idle gate
(``u_core.u_idle_gate_core``), so the tree builder balances it with the core
flops and a fix that uses it needs no new clock wire. Its ``SCE`` is on
``scan_en``, and it is stitched by location into the four core scan chains,
so it is timed and scanned like any core flop. A tied-off flop left out of
the scan swap would instead stop the stitching and leave an unconstrained
endpoint. Scan stitching, the scan shift simulation, the equivalence proof
and the four-state reset simulation pass with the spare cells in (run 020).
How a fix uses them, and how many stand in each region, is in *Padma-RRC
integration notes*.


Slot throttle
-------------

The slot condition of ``req_throttle`` comes from
``eco/slots/no_free_slot.patch``. The slot table gives ``no_free_slot``, the
inverse of its free-slot search, to the scoreboard, which ORs it into the next
state of ``throttle_core``. Its model, bench and case patches lie beside it.
Release 2.1 made the change as a metal-only ECO on the routed release 2.0
database, with three spare gates and nine rerouted nets. Releases 2.3 and later
synthesize it with the rest of the logic.


Power grid
==========

The grid runs on TopMetal1 (vertical stripes) and TopMetal2 (horizontal
stripes), 3.2 um wide at a 75.6 um pitch, inside a core ring on both layers
(10 um wide) that is wired to the VDD and VSS pads of all four edges.
Standard cells take their supply from Metal1 rails, joined to the grid by via
stacks. Over each SRAM and its keep-out, Metal5 straps 3 um wide at a 20 um
pitch run horizontally across the macro's vertical Metal4 supply pins and are
joined to TopMetal1 above. Signals
route on Metal1 to Metal5, so Metal5 over the macros is shared between these
stripes and routing.

The static IR drop limit is 3% per rail (36 mV of the nominal 1.2 V on VDD, and
36 mV of ground bounce on VSS), with the supply pads as the sources. The chip
is one flat level, so this level takes the whole budget.


Seal ring and fill
==================

The kit's seal ring runs around the die between 25 and 36.4 um from its edge,
outside the bond pads. Density fill is added to the merged GDS in the top
cell, on the kit's filler datatypes, so that the layout meets the global and
800 um window density rules of Activ, GatPoly, Metal1 to Metal5 and
TopMetal2. The fill boxes stand on grids fixed to the die origin, at least
40 um from the die edge, 2 um from every pad, bond pad and SRAM (which carry
their own density), and at the filler spacing rules plus 0.08 um from drawn
shapes. Metal fill is 3 um squares 1.2 um apart first, then smaller squares
and 1 um wide bars between the wires, and on Metal1 2 um squares centred
between the rails of each row. Activ and GatPoly fill only fits outside the
standard-cell rows, because it must keep 1 um from every NWell edge, so it
lies between the pad ring and the core and in the macros' keep-outs.

The 64-link chip adds a fine fill on Metal2 and Metal3 (``fill.py --fine``),
which places the 1 um squares again on three shifted grids, in the holes
between routed wires that the first grid misses. The derivative's logic
spreads over more of the core, and the 800 um window in the north-east holds
logic and little else. With the
release 1.x fill that window fell to 24.7% on Metal2 and 24.4% on Metal3,
below the 25% density rule. With the fine fill it holds 27.0% and 28.5%
(release 2.0, run 020). Releases 3.x take the fine fill on Metal4 as well,
because the gated clock trees add Metal4 wiring over the scoreboard and
configuration registers, where the coarse fill left one 800 um window at
24.5%.

Sign-off extracts its parasitics from the routed database, which holds no
fill, so the coupling between fill and signal wires (at least 0.5 um apart on
every metal) is not in the timing figures.

Front-end fill
--------------

Releases 1.0 to 2.1 put the GatPoly filler as 5.0 x 1.4 um bars on a 10 x
2.5 um grid over the Activ filler's 3.4 um squares on their 5 um grid. That
gives two bars on every other square of a row. The upper bar crosses the
square's upper edge, and the lower one starts on the square's lower edge and
shares it, which the kit's end-cap rule GFil.j flags (23,832 markers on the
release 2.1 GDS, run 023). The rule is one of the kit's extra rules, which
sign-off leaves out of a release run above 10,000 cells.

Releases 1.2 and 2.2 and all later releases keep the Activ squares and put
one 4.0 x 1.4 um GatPoly bar across the middle of every square
(``fill.py --gatpoly crossing``). In die
coordinates a square spans (5i, 5j) to (5i + 3.4, 5j + 3.4) um and its bar
(5i - 0.3, 5j + 1.0) to (5i + 3.7, 5j + 2.4) um. The bar crosses the square
from side to side with 0.3 um beyond each side edge, and its long edges lie
1.0 um inside the square's lower and upper edges. Both layers keep their own
keep-outs, so a square near drawn Activ may have no bar, and a bar may stand
where its square was kept out. Such a bar lies 1.3 um from the squares
beside it and 2.6 um from those above and below, so it touches none.

The pattern against every Activ and GatPoly filler rule of the kit's deck:

================  =======================================================  =============  =======================================
rule              what it bounds                                           limit (um, %)  release 2.2
================  =======================================================  =============  =======================================
AFil.a, AFil.a1   Activ filler width                                       1.0 to 5.0     3.4 um squares, as before
AFil.b            Activ filler space                                       0.42           1.6 um
AFil.c, AFil.c1   space to Cont and GatPoly, to Activ                      1.1, 0.42      keep-out of the limit plus 0.08 um
AFil.d, AFil.e    space to NWell and nBuLay, to TRANS                      1.0, 1.0       keep-out of the limit plus 0.08 um
AFil.i, AFil.j    space to PWell:block edges, blocks inside it             1.5, 0.25      no filler within 1.58 um of PWell:block
AFil.g, AFil.g1   global Activ density                                     35 to 55%      37.93%
AFil.g2, AFil.g3  Activ density in every 800 um window                     25 to 65%      31.59 to 43.79%
GFil.a, GFil.b    GatPoly filler width                                     0.7 to 5.0     1.4 um, 4.0 um long
GFil.c            GatPoly filler space                                     0.8            1.0 um in a row, 3.6 um between rows
GFil.d            space to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock  1.1            keep-out of 1.18 um
GFil.e, GFil.f    space to NWell and nBuLay, to TRANS                      1.1            keep-out of 1.18 um
GFil.i            largest GatPoly:nofill area                              400 x 400      no nofill shape drawn
GFil.j            GatPoly filler end cap over Activ filler                 0.18           0.3 um, long edges 1.0 um inside
GFil.g            global GatPoly density                                   15%            17.17%
================  =======================================================  =============  =======================================

The GatPoly density is the tight one. Drawn GatPoly gives 13.56% of the die,
and most of the fillable area lies outside the core, because the Activ and
GatPoly filler must keep 1 um or more from every NWell edge and so finds no
room in the standard-cell rows. A bar on every other square would add half
as much, about 15.4%. The 4.0 um bar is 0.2 um shorter than GFil.c allows
on the 5 um pitch. It keeps 0.2 um on the space rule and 0.12 um on the end
cap, and reaches 17.17%. Every other layer keeps release 2.1's fill exactly.

The fill report of each build gives the densities before and after fill.
For the 64-link product (release 2.1's merged layout, run 025):

=======  ======================  ======================  ======================
layer    drawn only              release 2.1 fill        release 2.2 fill
=======  ======================  ======================  ======================
Activ    30.60% (24.82, 34.04)   37.93% (31.59, 43.79)   37.93% (31.59, 43.79)
GatPoly  13.56% (5.65, 28.92)    18.00% (13.18, 28.92)   17.17% (11.78, 28.92)
=======  ======================  ======================  ======================

Each entry is the global density with the least and greatest 800 um window
(at 400 um steps) in parentheses. GatPoly has no window rule. Release 2.2
places 51,286 Activ squares and 50,548 GatPoly bars, against release 2.1's
51,286 and 50,147.

For the 48-link line, release 1.2 takes release 1.1's merged layout
(run 031):

=======  ======================  ======================  ======================
layer    drawn only              release 1.1 fill        release 1.2 fill
=======  ======================  ======================  ======================
Activ    30.54% (25.25, 34.99)   37.62% (29.58, 42.28)   37.62% (29.58, 42.28)
GatPoly  13.79% (6.10, 33.36)    18.17% (12.43, 33.90)   17.36% (11.19, 33.93)
=======  ======================  ======================  ======================

Release 1.2 places 49,219 Activ squares and 49,949 GatPoly bars, against
release 1.1's 49,219 and 49,324. The kit's extra rules find no marker in
either corrected GDS.

The GDS of releases 1.0 to 2.1 keep the old pattern and break GFil.j.
Releases 1.3, 1.4, 2.3, 2.4, 3.1 and 3.2 take the crossing pattern. The GDS
of releases 1.3, 2.3 and 3.1 break the kit's contact space rule Cnt.b where
the east edge's IOVDD and IOVSS pads abut (*Pad ring and die*), and those of
releases 1.4, 2.4 and 3.2 are the ones to hand off.


Test
====

The chip has six scan chains, each within one capture domain so that no
lockup latch is needed:

=======  ===================  ==========================================
chain    domain               ports
=======  ===================  ==========================================
0..3     core_clk             scan_in[3:0], scan_out[3:0]
4        req_clk              scan_in[4], scan_out[4]
5        obj_clk and sclk     scan_in[5], scan_out[5]
=======  ===================  ==========================================

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. The four core chains take equal shares of the core
flops, rounded up, so the last one can be up to three flops shorter. In
releases 2.x and 3.x the 37 spare flops are among them. The falling-edge flops of a
domain lead its chain, so every flop shifts once per cycle. The OCC flops and every synchronizer and reset-synchronizer flop
(instances ``u_occ_*``, ``u_sync_*``, ``u_reset_sync*``) are left off the
chains, because in capture a synchronizer's first stage samples another
domain and can go metastable. The idle gates are forced open by
``test_mode``. The tester keeps ``rst_n`` high in both test modes. Chain lengths
and how a tester runs shift and capture are in *OCC test mode*.


Throughput
==========

The testbench's workload run prints four figures, each over a stated window.

================================  ============  ===============================================================
figure                            bound         measured
================================  ============  ===============================================================
``FIGURE crossings_per_object``   at most 1.0   obj_clk cycles per accepted object at the object pins,
                                                over a back-to-back burst of 200 objects with ``DROPPED_WORDS``
                                                unchanged
``FIGURE lookups_per_cycle``      at least 1.0  ``LOOKUP_COUNT / (LOOKUP_LAST - LOOKUP_FIRST + 1)`` over a
                                                stretch of back-to-back objects and headers whose windows hold
                                                no seen region and no bank-pair region and meet no scoreboard
                                                bubble
``FIGURE updates_per_cycle``      at least 2.0  ``UPDATE_COUNT / (UPDATE_LAST - UPDATE_FIRST + 1)`` over the
                                                same stretch, with every region's two links in different banks
``FIGURE req_cycles_per_packet``  at most 4.0   req_clk cycles per packet on the request bus while the
                                                packet FIFO holds 50 packets or more
================================  ============  ===============================================================

The perf registers are cleared by a write to ``0x0030`` before the stretch and
read after it. The write counts are taken from the first to the last write, so
the pipeline's five-cycle lag does not dilute them. For the request figure the
testbench stops ``req_clk`` while packets accumulate in the FIFO, starts it
again and counts ``req_clk_out`` cycles from the first ``req_valid`` of the
burst to the last word of the 50th packet, while at least 50 packets are
still queued. The windows of an object burst must average three positions or
fewer for the walk to keep up with one object per crossing, and the object FIFO
(256 words) absorbs a burst of larger windows for a while.


Power
=====

While the chip waits between fills, its standard cells must draw at most 15%
of their sustained-workload power. The sustained workload is the fourth
phase of the testbench's workload run: 40 events, one every 20 crossings,
each a header and four objects. Its window runs from the phase's 80th to its
780th ``obj_clk`` cycle (830.35 to 847.81 us, 17.5 us), once the pipeline is
full.
The idle window is the 6 us after that phase, once every credit has refilled
and both idle gates are closed (887.17 to 893.17 us). ``make idle-power``
measures both windows, and its ratio takes the sustained window as the
denominator.

Three power figures are reported, and each covers something different. The
values are those of run 018 (release 1.0).

==========================  ======================  ========  ==========================  =====================  ========
figure                      window                  corner    activity                    cells counted          value
==========================  ======================  ========  ==========================  =====================  ========
sign-off workload power     whole workload run,     typical   sign-off's zero-delay run   standard cells, SRAMs  18.05 mW
                            0 to 921.0 us                     of the routed netlist       and pads
sustained cell power        830.35 to 847.81 us     typical   zero-delay VCD of the       standard cells only    40.04 mW
                                                              routed netlist
idle cell power             887.17 to 893.17 us     typical   same                        standard cells only    1.53 mW
==========================  ======================  ========  ==========================  =====================  ========

The idle cell power is 3.83% of the sustained cell power. Of the sign-off
figure, 10.98 mW is in the pads and 0.04 mW in the SRAMs, so the standard
cells average 7.02 mW over the whole run.

That average lies far below the sustained window's 40.04 mW because the
workload run is mostly configuration. ``make workload-timeline`` shows that
103 SPI frames hold the bus for 762.8 us of the 921.0 us (82.8%), and that the
first object arrives only at 687.8 us, after the initial table load (74.7% of
the run). During a frame the core clock runs only while the SPI request is
pending, so most of the run is close to idle. The sustained window is 1.9%
of the run but carries 0.70 uJ of the 6.47 uJ that the standard cells use in
it (10.8%). The other 903.5 us average 6.4 mW. That figure is derived from the
three measured ones, not measured in a window of its own, and it includes the
three shorter object phases.
