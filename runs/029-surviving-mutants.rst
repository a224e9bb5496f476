Run 029: the five surviving mutants
====================================

Sign-off's mutant draw leaves the same five mutants alive on every level
(release 1.0's numbers):

====  ============================================================  ========================================
no.   mutant                                                        place
====  ============================================================  ========================================
6     ``rd_active_free`` never reset                                object FIFO, core side
15    second stage of ``u_sync_rd_request`` never reset             object FIFO, object-clock side
18    bank A's read enable held high during writes                  region lookup, ``u_bank_a``
23    ``issue_scan`` of bitmap bank 0 never reset                   bitmap engine
97    the event Gray count loaded in every cycle                    object FIFO, ``event_gray``
====  ============================================================  ========================================

The bench may not reach into the design, so each got a better test at the
pins, written from the specification (commits 8bc2846 to 5e8a8ee), and each
was read against the specification's rules for a sequence that would show
it (``tests/mutants/README.rst``, with each mutant as a patch).

New cases
---------

The new stimuli ride in existing runs, since sign-off allows twelve:

* ``reset_obj`` and ``reset_core``: the shortest soft reset, two SPI frames
  back to back, so that the CTRL bit is set for about 4.25 us (170
  crossings), once with the chip idle and once in traffic. From the crossing
  after the second frame lands come six objects without a header and six
  framing errors in turn, a header with a bad crossing and one object, then
  events. ``DROPPED_WORDS`` and ``FRAMING`` are read and held between the
  least and greatest counts that the model's runs give, ``BAD_HEADER`` must
  be 1, and the core case reads ``STATUS`` right after the reset and expects
  the clear and throttle. The ``DRAIN[5]`` check after the core case's first
  phase now runs; it never did before.
* ``reset_pin``: ``rst_n`` low for 4 ns, 7.1 ns after an ``obj_clk`` edge,
  since the specification asserts it asynchronously and gives no least
  width, idle and right after a stream of words. Words start in the next
  ``obj_clk`` cycle, and ``STATUS`` is read 1 us after the release, the
  first-frame rule. The counters must read 5 to 7 dropped words and 4 to 6
  framing errors (the synchronizer may let the first two cycles pass), one
  bad header, and exactly six lookups.
* ``spi``: a commit to region 0x88 of bank A while 7 x 7 windows walk that
  region, one event every 20 crossings (49 walk cycles in every 60). The
  commit frame starts at crossing 200 and lands at about crossing 363, and
  the new entry pairs with bank B, so the pair bit is rebuilt. At the pins,
  events before the commit give link 2 with mask 0xFF, and events after it
  link 5 with mask 0xA5000000, the interface's outcome for a lookup and a
  commit that meet on one bank.

Each new check was seen to fail on a bad input: narrowed counter ranges, a
wrong commit mask, and two mutants that the bench already caught (106 trips
the new ``DROPPED_WORDS`` checks, 29 the new ``FRAMING`` range).

Results per level
-----------------

======================  =====  ===========  ================  ==================
level                   bench  runs (s)     lines, branches   mutants, control
======================  =====  ===========  ================  ==================
padma_rrc (1.0)         pass   5.2          99.4%, 98.4%      26 of 30, 19 of 20
padma_rrc-crc (1.1)     pass   5.3          99.4%, 98.4%      26 of 30, 19 of 20
padma_rrc64 (2.0)       pass   8.5          99.4%, 98.4%      26 of 30, 19 of 20
padma_rrc64-slots (2.1) pass   7.5          99.4%, 98.4%      26 of 30, 19 of 20
======================  =====  ===========  ================  ==================

The fill levels run the benches of releases 1.1 and 2.1. None of the five
mutants is caught on any level. Release 2.1's row was taken with its cases
patch made again by the new generator; the release run (run 032) gives
every level's figures from the committed files.

Sign-off names one run for each caught mutant. The runs that carry the new
cases are named for these (``mutants/mutants.csv`` of each level's run on
the committed cases):

==================  =====================================================================
level               mutants named for ``reset_pin``, ``reset_obj``, ``reset_core``, ``spi``
==================  =====================================================================
padma_rrc, -crc     reset_pin 9, 13, 95; reset_obj 106; spi 28, 98
padma_rrc64         reset_pin 9, 13, 95; reset_obj 104; spi 28, 98
padma_rrc64-slots   reset_pin 9, 13, 95; reset_obj 104; reset_core 3, 24; spi 28, 98
==================  =====================================================================

Mutant 104 of the 64-link levels is the same change as 106 of release 1.x
(the object FIFO's publish condition for the dropped-word count stuck at
0). Each of these was caught before the new cases as well, so the totals
are unchanged, and none of the five survivors is among them.

Why the cases do not catch them
-------------------------------

A scratch bench ran each mutated design beside the RTL with shared inputs
(not committed), about 400 random resets a mutant (CTRL 1, 2 and 3,
overlapping sequences, ``rst_n`` pulses of 1 to 200 ns), comparing every
pin in every cycle. Mutants 6, 15, 18 and 23 gave no difference at any pin.
Mutant 97 differed only in when ``spi_miso`` and packets moved.

* 6: a lost reset differs from the RTL only between the reset's assertion
  and the flop's next clock edge. Every core reset comes through the core's
  ``reset_sync`` on the flop's own clock, so it spans at least two edges,
  and at the first one the flop loads 0 because ``rd_request`` is held at 1.
  Before it, every reader is held by the same reset.
* 23: the same rule, with the idle gate open during a core reset. The stale
  scan reads row 0, which the bank clear holds at 0, and a zero return sets
  nothing.
* 15: the stale stage lasts one ``obj_clk`` edge and can reach the core only
  when the object side is reset while the core side still waits for its own
  acknowledge. The write side still waits for its own handshake, so no word
  is accepted earlier, and the specification gives no cycle count for the
  handshake.
* 18: bank A's macro writes through to its output, and nothing uses bank A's
  output after a write without a fresh read. A commit to bank A takes its
  own fields, and every walk, read and rebuild reads the bank first.
* 97: the core sees the event count one ``obj_clk`` cycle later.
  ``DROPPED_WORDS`` and ``FRAMING`` then count 25 ns later, and an event in
  the last cycle before an object-domain reset can be lost. The
  specification lets a register read lag the bus and puts a CTRL write's
  effect 3 to 24 core cycles after its last bit, so neither is a wrong
  result by its rules.

Proofs
------

The project's equivalence checker (``make mutant-proofs``, ``tools/``)
left mutant 6 undecided on the whole chip and on the object FIFO behind its
reset synchronizers, in every mode tried, and an undecided proof is no
proof. Mutants 15, 18 and 23 were not tried there, because it compares the
SRAM macros at their pins only, and 15 rests on the ratio of two clock
periods, which it does not model. ``make mutant-proofs`` therefore fails,
and ``make mutant-proofs-trial`` passes, finding mutant 97 different at
``framing_core`` in under a second.

Where the checker was seen to fail, an open formal tool stands in (``make
mutant-formal``, ``tests/mutants/formal/``). A miter holds the mutated and
the reference object FIFO, each behind its two reset synchronizers, with
every clock free and unrelated, both resets asserted in the first tick and
free after, and the kit's SRAM behaviour in a model of the macro. It asserts
every output equal in every tick.

====================  ========  ========================  ========  ===================================================
mutant                result    engine                    time      note
====================  ========  ========================  ========  ===================================================
6, rd_active_free     proved    k-induction, depth 3      14 min    strengthened: every flop equal but the mutant's
                                                                    own while its reset holds and before the first edge
6, rd_active_free     none      property-directed         20 min    plain miter, stopped at its 1,200 s time-out
97, trial             differs   property-directed         5 min     outputs differ at tick 30, as they must
====================  ========  ========================  ========  ===================================================

Mutant 6 is therefore proved equal to the RTL at the object FIFO's outputs
under the rule that each domain reset reaches the FIFO through its
``reset_sync``. Mutants 15, 18 and 23 have no proof: 18 and 23 need their
whole unit with a model of its macro, and 15 needs the clock periods. They
stay listed as survivors with the reasoning above.

Not done
--------

* The counter ranges come from the model's uncertainty of three to four
  crossings around a reset. The RTL lands at the top of each range, so a
  gate-level run with other timing sits near its edge.
