Run 022: release 2.1, throttle while every slot is taken, as a metal-only ECO
=============================================================================

When all 32 slots are taken, a new header waits for one and the walk stalls.
The object FIFO then fills and words are dropped, while ``req_throttle``
stays low unless a link is out of credit. Release 2.1 raises throttle also
while no slot is free. The change is made the way a change after tape-out is
made: in the metal layers only, on the routed release 2.0 database, with its
spare cells.

``eco/slots/no_free_slot.patch`` gives the slot table an output
``no_free_slot`` (the inverse of its free-slot search) and ORs it into the
scoreboard's ``throttle_core`` next state. The model, bench and case patches
beside it are described under *Bench* below. ``make slots-source`` applies
all four to a copy of release 2.0's sources in
``build/padma_rrc64_slots/src``, and the release's synthesis script turns
that copy into the ECO's reference netlist (42,424 cells against release
2.0's 42,348 in the synthesis log).

The stage
---------

``flow/padma_rrc64/eco_slots.tcl`` runs on ``build/padma_rrc64/6_final.odb``
and finds everything by query. Its change report for this run::

  throttle register u_core.u_scoreboard.throttle_core$_DFF_PN1_ (sg13g2_sdfrbpq_1) at 1629.8 1589.5 um
    resets to 1 in the RTL and to 0 in the cell, so it stores the complement
    next-state net _31764_
  free-slot search: merged away by synthesis, rebuilt from 3 parts
    net _02213_ (true) slots 0-15
    net _02167_ (true) slots 24-31
    net _02180_ (true) slots 16-23
  slot table end at 1007.8 1484.9 um
  attempt 1: spare gates spare_3_2_or2 spare_3_2_mux2 spare_3_4_and2
  spare cells used: 3
    spare_3_2_or2 sg13g2_or2_2 at 1104.5 1574.4 um: X=eco_slots_1 B=_02213_ A=_02167_
    spare_3_2_mux2 sg13g2_mux2_2 at 1113.4 1574.4 um: A0=eco_slots_1 A1=_02180_ S=_02180_ X=eco_slots_2
    spare_3_4_and2 sg13g2_and2_2 at 1681.0 1574.4 um: A=_31764_ B=eco_slots_2 X=eco_slots_3

The register's polarity (design review E2) is read from the database: the
synthesized name ends in the reset type ``$_DFF_PN1_`` (reset value 1), and
the cell has ``RESET_B`` and no set pin, so it stores the complement of
throttle. Its new D is therefore the AND of the old next-state net and "some
slot is free".

The free-slot search is found by function. ``free_slot_net.py`` reads the
database's netlist and the kit's Liberty functions and simulates, 1,024
patterns at a time, every net whose cone reaches only the 64 slot-state
registers: a quarter of the patterns have all slots taken, half have one
slot free (each slot in turn) and a quarter are random. No net of release
2.0 equals the whole search, because synthesis merged its top into the
priority encoder of ``free_index``. The widest nets left are true when one
of slots 0 to 15, 16 to 23 or 24 to 31 is free, and the stage joins them
with the OR2 and MUX2 of the group nearest their drivers (the MUX2 selects
its first input by itself, which ORs it with the second). On the patched
synthesis the same script finds the whole search as one net, which shows
that it tells a merged search from a present one. On a netlist with two
slot-state registers renamed it stops with "found 62 slot-state registers,
expected 64".

Routing
-------

The first version of the stage routed the changed nets as release 1.1's
stage does, incrementally, and left 0 router violations and 0 antenna
violations. Its DEF, however, differed from release 2.0's in 21 nets, not
the 11 of its plan. Ten came from the router:

* Nine nets of release 2.0 hold small Metal1 loops (the router's wiring
  check lists them on the release database as well). The router cures them
  whenever it runs, far from any change: ``_00575_``, ``_11874_``, two drain
  registers, a credit count and four spare tie-low nets. A detailed route of
  the unchanged database changes nothing, so only a route with work to do
  touches them.
* One clock net, ``clknet_leaf_928__00548_``, had its Metal2 wire moved off
  a pin of the NOR2 that the first version used in ``spare_3_2``.

The stage now writes the routed DEF, puts release 2.0's wiring back on every
net outside its plan (``keep_wires.py``), reads the layout again and checks
it. A violation left then means that a new pin displaced a neighbour, and the
stage gives up the spare gate nearest to it and makes the change again from
the release DEF. Two other ways were tried on the clock net first:

=====================================================  ===========================================
approach                                               result
=====================================================  ===========================================
route as release 1.1 (incremental, whole router)       0 violations, 21 nets changed
put back every net outside the plan                    the clock wire shorts the NOR2's new wire
hold the clock net as special wiring, route around it  1 violation left after 30 rounds (4.5 min)
give up the NOR2, next nearest in ``spare_3_1``        0 violations, 12 nets, 600 um detour
MUX2 before NOR2 and inverter (this run)               0 violations on the first attempt, 9 nets
=====================================================  ===========================================

The held clock wire covers the NOR2's input pin on Metal2, so no route
reaches that pin without moving it. Joining the pair with the group's MUX2
needs one gate less and leaves the NOR2 alone. With it, the release wiring
goes back on the nine loop nets and the check finds 0 violations. The DEF
then differs from release 2.0's in exactly the nine planned nets, and a
second run of the stage into another folder gives a byte-identical DEF.

=====================  ===========  ===========  ==========================================
net                    release 2.0  release 2.1  why routed again
=====================  ===========  ===========  ==========================================
``_02213_``            66.8 um      268.9 um     slots 0 to 15 free, to the OR2
``_02167_``            10.3 um      210.1 um     slots 24 to 31 free, to the OR2
``_02180_``            47.6 um      219.9 um     slots 16 to 23 free, to the MUX2 (A1, S)
``_31764_``            253.5 um     283.2 um     next state, now to the AND2
``spare_3_2_zero_1``   43.1 um      37.9 um      tie-low net, lost the spare inputs
``spare_3_4_zero_0``   24.7 um      20.8 um      tie-low net, lost the AND2's inputs
``eco_slots_1``        new          8.8 um       OR2 to MUX2
``eco_slots_2``        new          567.8 um     some slot is free, MUX2 to AND2
``eco_slots_3``        new          71.9 um      AND2 to the register's D
=====================  ===========  ===========  ==========================================

The long wire ``eco_slots_2`` runs 552.5 um on Metal5, 1.7 um on Metal4,
12.8 um on Metal3 and under 1 um on Metal2 and Metal1. It is driven by the
MUX2 (drive 2), and no buffer was needed for slew or delay. The router's
check and the antenna check found 0 violations, so no wire needed a layer
jump for antennas.

New path
--------

The stage's recipe times the register's D in every mode, one corner a
session, with the flow's extraction and the sign-off derates
(``make slots-paths``). Slack in ns:

=======  ======  ===================  ===================  ===========================
mode     corner  release 2.0, into D  release 2.1, into D  release 2.1, through search
=======  ======  ===================  ===================  ===========================
func     slow    setup +2.307         setup +1.988         setup +4.662
capture  slow    setup +2.307         setup +1.988         setup +4.662
shift    slow    setup +33.039        setup +32.721        setup +35.395
func     fast    hold +0.391          hold +0.476          hold +0.665
capture  fast    hold +0.391          hold +0.476          hold +0.665
shift    fast    hold +0.391          hold +0.476          hold +0.665
=======  ======  ===================  ===================  ===========================

The AND2 and its wire cost the old next-state path 0.32 ns at the slow
corner. The search path, from the slot-state registers through the new
gates, has 4.66 ns of setup slack and 0.665 ns of hold slack. The chip's
worst slacks are elsewhere and unchanged: sign-off reads setup +0.517 ns and
hold +0.044 ns, as for release 2.0.

Sign-off of the ECO database
----------------------------

``signoff/padma_rrc64_slots.toml`` holds ports, base layers, clock tree,
pins, pin order and outline to the release 2.0 DEF. ``make
slots-signoff-run SIGNOFF_ARGS=--record`` in the work tree, with the final
bench, wrote the level's rows of ``runs/signoff.csv``::

  SIGNOFF PASS padma_rrc64-slots: 30 passed; not applicable: rebuilt, levels, faults, record

equiv compares the ECO database with the patched RTL's synthesis, and rtl
with the patched RTL (25 of 26,533 compare points on random cycles, as for
release 2.0). Sign-off counts 41,080 logic cells in the patched synthesis
(42,396 synthesis cells), and the layout keeps release 2.0's 51,430 placed
cells, 910,457 um2 of cell area, setup +0.517 ns, hold +0.044 ns, 0.24% IR
drop and 17.67 mW on the workload.

==============  ====  ========
figure          goal  measured
==============  ====  ========
cells_added     0     0
cells_removed   0     0
cells_moved     0     0
cells_resized   0     0
nets_rerouted   9     9
==============  ====  ========

Crossings and scan are those of release 2.0: the throttle register and its
synchronizer are the same cells, and no spare flop was used, so the chains
and their lengths stay.

Bench
-----

The model holds throttle high while all its slots are taken, in the same
cycle as its other conditions, with two model tests (full table with and
without a waiting header). The bench's ``slots_full`` case fills all 32
slots, 20 crossings apart with merge window 0, hold time 255 and ``DEPTH``
15, so that no link runs out of credit, and sends a 33rd header that waits.
It checks that throttle stays low up to the 32nd header, rises within
311.9 ns of it (two ``obj_clk`` cycles, 16 core cycles to the match, the 4
``req_clk`` plus 8 core cycle bound and one sampling edge), reads
``STATUS[0]`` as 1, stays high while the header waits, dips for at most two
``req_clk_out`` cycles where the waiting header retakes the first freed slot
(design review E1), and falls within the bound once the second slot frees
with no header waiting. Sign-off allows twelve bench runs and release 2.0
has twelve, so the case runs at the end of ``test=bank_pair`` and alone
with ``test=slots_full``.

``make slots-bench-netlists`` runs the case on both routed netlists:

* release 2.0: fails, "throttle did not rise within 311.9 ns of the header
  that took the 32nd slot", and ``STATUS`` reads 0x0018 where 0x0001 is
  expected under mask 0x0001;
* release 2.1: ``BENCH PASS``, throttle up 185.0 ns after the 32nd header,
  one low ``req_clk_out`` cycle at the dip, and down 49.9 ns before the last
  word of the second freed slot's packet.

Three hand-made mutants of the change (open slots only counted as taken,
handed-off slots counted as free, the condition delayed 32 cycles) each fail
the case.

The bench also compares ``req_throttle`` with the model in every case. The
case generator writes each case's throttle intervals from every model run
(early and late timing, and each soft-reset shift) into
``tests/cases/NAME.thr``, and after every phase the bench judges each
stretch on which all runs agree. Model cycle 0 is the ``obj_clk`` edge that
launches the phase's first word, and one model cycle is 8.3167 ns. A
stretch is judged from its later start plus 203.75 ns to its earlier end
less 74.85 ns: 128.9 ns of lag (the 49.9 ns and 66.5 ns of the bound and a
12.5 ns sampling edge) and three crossings of margin at each end, one for
the phase of the crossing tick and two for the spread of a credit return.
Stretches shorter than about 279 ns are not judged. With a scratch RTL whose
throttle ignores credit, the comparison fails ``credit``, ``reset_core`` and
the ``links`` phase of ``merge_hold``, for example "throttle low at
262175.9 ns in phase 0 of credit, where every model run has it high from
cycle 82 to 666". On the release 2.0 netlist it adds four throttle errors
in ``slots_full``.

What was not checked
--------------------

* A slot's freeing time is bounded from the stimulus, because sign-off's
  bench may not reach into the design. The rise bound has about 127 ns in
  hand and the fall bound about 180 ns, so a latency regression of up to
  about 12 core cycles would pass ``slots_full``.
* The model comparison lets dips of up to two ``req_clk_out`` cycles inside
  a high stretch pass, because the chip shows them where a credit returns
  or a slot is freed and retaken and the model does not, so a glitch of
  that length goes unseen.
* The RTL matches a header while the previous object is still walking,
  and the model after the walk. With a hold time of 2 (``bank_pair``) the
  chip's table fills at core cycle 276, against 643 and 761 in the early
  and late model runs. The comparison therefore judges low stretches only
  after each phase's last full table in ``bank_pair``, ``slots``,
  ``slots_full`` and ``spi``, and a throttle that rises too early before a
  full table there goes unseen. The difference between model and RTL is
  listed, not resolved.
* The margin of three crossings is partly empirical: ``reset_core`` fails
  the comparison with two (the chip holds a short credit throttle longer
  than the early model run, the only run that has it).
* The five surviving mutants are those of release 2.0, none in the new
  logic: three lost resets (``u_obj_fifo.rd_active_free``, a synchronizer's
  second stage and a bitmap bank's ``issue_scan``), a region bank's write
  enable stuck in its read logic, and the object FIFO's publish condition
  stuck at 1 for ``event_gray``.
