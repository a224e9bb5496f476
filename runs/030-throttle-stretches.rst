Run 030: header matching in the model and throttle over every stretch
=======================================================================

Run 022 left release 2.1's bench judging low stretches of ``req_throttle``
only after a phase's last full slot table, because the RTL matched headers
far earlier than the model (``bank_pair``: table full at core cycle 276 on
the chip, 643 and 761 in the early and late model runs). It also left a
latency regression of up to about 12 core cycles unseen. This run writes the
chip's header-match rule into the specification, makes the model follow it,
and compares throttle over every stretch (commits e222442 to 37f8da6).

The rule
--------

Read from the expander and the slot table. An object leaves the prefetch
register in cycle n, when it is loaded onto the walker, and walks its first
position in n + 1. The header behind it requests its match in n + 1, its
slot opens in n + 2 and counts as taken from n + 3. A header is matched as
soon as the object ahead of it starts its walk, and never waits for the walk
to end. The event's first object waits and is loaded with the walk's last
position. If the header's slot reaches the end of its hold time first, the
slot closes two cycles after the tick, the waiting object asks for a new
match in the next cycle, and its new slot is taken two cycles later. Under
``bank_pair``'s hold time of 2 every event takes two slots this way. The
specification gives the rule with a worked example under the slot table.

Model and bench
---------------

The model now matches a header at the head of the FIFO while an object
walks. The walk keeps its own slot and seen set, a waiting object whose slot
closed matches again two cycles later, and closes come two cycles after the
hold tick. Packets are unchanged.

===========================  ==========  ===================  ==========
``bank_pair``                chip        model, early / late  old model
===========================  ==========  ===================  ==========
slot table full (cycle)      272 to 276  262 / 229            643 / 761
table frees again (cycle)    1880        1690 / 4176
===========================  ==========  ===================  ==========

``test_header_matched_while_previous_object_walks`` fails on the old model,
and release 2.1's model test shows the 32nd slot taken three cycles into a
42-cycle walk. The model tests pass on all four levels (29, 31, 33 and 36
tests).

The bench (``eco/slots/bench.patch``) drops the exception after the last
full table, so low stretches are judged before it too. The tolerance is run
022's: 128.9 ns of lag and three crossings of margin at each end. Two short
dips are passed over, each from the specification. A pin dip of up to two
``req_clk_out`` cycles inside a high stretch was already allowed, and a gap
of up to three core cycles inside a model run's high interval now counts as
high, because a freed slot or a returned credit is taken again within 1 to 3
core cycles. The summary line counts the dips passed over (33 in
``bank_pair``, 3 in ``reset_core``, 1 in ``credit`` and 1 in
``slots_full``). ``bank_pair`` now judges 3 high and 7 low stretches,
against 12 and 4 before.

Seen to fail
------------

* the old model's cases: "throttle high at 352983.5 ns in phase 0 of
  bank_pair, where every model run has it low from cycle 0 to 643";
* the release 2.0 RTL: "throttle low at 338040.5 ns in phase 0 of
  slots_full, where every model run has it high from cycle 372 to 970",
  with the rise and ``STATUS`` checks failing too;
* a throttle that ignores credit: "throttle low at 262192.5 ns in phase 0
  of credit, where every model run has it high from cycle 84 to 666".

``make slots-latency-trial`` applies ``eco/slots/latency_trial.patch`` to a
scratch copy of the release 2.1 RTL, which holds every word four ``obj_clk``
cycles (12 core cycles) before the object FIFO, runs the twelve sign-off
runs and ``slots_full`` on it in the simulator (9 s), and passes only if one
fails::

  ERROR throttle low at 353068.8 ns in phase 0 of bank_pair, where every model run has it high from cycle 262 to 1690 (judged 353068.8 to 364666.3 ns)

The unpatched RTL passes the same runs.

Sign-off
--------

``--only lock,design,bench,mutants,coverage`` passed on ``padma_rrc``,
``padma_rrc-crc``, ``padma_rrc64`` and ``padma_rrc64-slots``, with lines
99.416% (1,362 of 1,370), branches 98.443% (569 of 578), and mutants 26 of
30 and 19 of 20 on each, the same five surviving.

Not done
--------

* Only ``bank_pair`` catches the latency trial, and 9 added core cycles
  still pass. The ``slots_full`` bounds keep about 127 ns in hand, because
  the specification's bound on the throttle path (4 ``req_clk`` plus 8 core
  cycles) is loose.
* The chip's header reaches the slot table about 15.6 core cycles after the
  model's cycle, against the model's late word latency of 12; the margin
  covers it.
* In ``spi`` the late model run fills the table and the early one does not,
  and the chip never does, so that stretch is not judged.
