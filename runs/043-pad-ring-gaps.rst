Run 043: the pad ring's supply pad gaps, releases 1.4, 2.4 and 3.2
===================================================================

The GDS of releases 1.3, 2.3 and 3.1 (run 042) break the kit's contact space
rule Cnt.b where the east edge's IOVDD and IOVSS pads abut, which sign-off
does not count since it reads no marker inside a pad. This run finds the
cause, spaces the supply pads, lays the three lines out again from the flow
files of commit ff36d41 (the sources are those of run 042), and signs them
off as releases 1.4, 2.4 and 3.2.

The fault
---------

The 48-link and 64-link GDS of commit 33c86b3 were rebuilt in the work tree
first and kept as the bad input; ``scripts/gds_digest.py`` finds them equal
to the digests of releases 1.3 and 2.3 on all 56 layers. ``scripts/pad_ring_drc.py`` on the 48-link
one (main and maximal decks on the four edge bands, 340 um deep)::

  main deck: 123 markers counted, 0 at the cut, 939 of recommended rules
    FAIL Cnt.b: 123 at (2558.800, 1920.003), ... um      (y = 400 and 1920)
  maximal deck: 0 markers counted, 2380 at the cut, 872 of recommended rules

The deck runs in deep mode and reports a marker inside a cell once, with one
placement of that cell: the pair at y = 1040 um shares its cell variant with
the one at 1920 um, which the report names. ``scripts/check_floorplan.py``
with the gap rule on the same layout's DEF::

  FAIL: supply pad u_pad_east_iovdd0 abuts u_pad_east_iovss0 on the east edge (gap 0.000 um, at least 1.0 um)
  ... 13 such lines on the east edge
  floorplan check: FAIL

``make pad-pairs`` (every ordered pair of the chip's seven pad cells from
the kit's pad GDS, main and maximal decks, 3.5 minutes)::

  abutting: 7 of 49 pairs with markers
    IOPadIOVdd | IOPadIOVdd: main:Cnt.b 111, main:TV2.b 22
    IOPadIOVdd | IOPadIOVss: main:Cnt.b 41
    IOPadIOVdd | IOPadIn: main:Cnt.b 41
    IOPadIOVdd | IOPadVdd: main:Cnt.b 83, main:TV2.b 22
    IOPadIOVdd | IOPadVss: main:Cnt.b 41
    IOPadVdd | IOPadIOVdd: main:TV2.b 22
    IOPadVdd | IOPadVdd: main:Cnt.b 83, main:TV2.b 46
  filler: 0 of 49 pairs with markers

On the east edge (pads turned by 90 degrees) an IOVdd pad's right-hand side
faces north, so each of the three IOVDD pads with its IOVSS pad north of it
broke Cnt.b. The other edges had 17 to 171 um between their pads.

The change
----------

- The floorplan places each pad by position, 1 um beside each supply pad
  and corner first and the rest of the edge over the narrowest gaps, and
  reads each pad's place back. Log of the 48-link floorplan::

    pad ring: north edge, 22 pads, gaps of 17 18 um, 7 beside supply pads
    pad ring: east edge, 27 pads, gaps of 0 1 um, 13 beside supply pads
    pad ring: south edge, 8 pads, gaps of 170 171 um, 6 beside supply pads
    pad ring: west edge, 22 pads, gaps of 17 18 um, 8 beside supply pads

- The bond-pad and seal-ring offset is 133.5 um a side instead of 140, which
  gives the east edge its 13 um and keeps the die at 2800 um. The seal
  ring's EdgeSeal ends 36.4 um from the die edge (the kit's generator at
  2800 um), so the bond pads stand 27.1 um inside it.
- The bond pads moved 6.5 um outward and along their edges by -5.5 to
  +15.5 um (north and west), -3.5 to +12.5 um (south) and -5.5 to +6.5 um
  (east); ``doc/pinout.rst`` is generated again.

Layouts
-------

``make gds``, ``make derivative-gds`` and ``make gating-gds``: each routed
with 0 violations after detailed routing. Global route ended with 32 tracks
of overflow on 27 edges (48-link), 2 on 2 (64-link) and 305 on 228
(clock-gated), against 54, 6 and 159 in run 042.

Verdicts
--------

Each level ran ``signoff run ... --record`` (the layouts moved the recorded
figures), two at a time::

  SIGNOFF PASS padma_rrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS padma_rrc64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN padma_rrc64-power (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The kit's extra rules ran with the main and density rules on all three GDS
and found no marker; sign-off notes 939 Pad.fR markers inside black boxes
on each. Sign-off's lvs passed on all three.

The clock-gated level's mutants are 25 of 30 with the survivors of run 042
(7, 8, 19, 25 and 27; 102 in the control draw), its listed ``tool:`` row.
The 48-link and 64-link levels keep their run 042 survivors (6, 15, 18 and
23; 96 and 109, and 96).

Figures
-------

==========================  ==================  ==================  ========================
figure                      release 1.4         release 2.4         release 3.2
==========================  ==================  ==================  ========================
setup, slow (ns)            +0.421              +0.471              +0.472
hold, fast (ns)             +0.039              +0.059              +0.051
IR drop                     0.26%               0.23%               0.52%
utilization                 42.8%               44.3%               45.2%
logic / placed cells        38,106 / 47,555     40,321 / 50,862     42,216 / 54,978
wire length (m)             2.85                3.23                3.63
global route overflow       32 tracks           2 tracks            305 tracks
coverage, lines / branches  99.4% / 98.4%       99.4% / 98.4%       99.5% / 98.6%
mutants, all / control      26 of 30, 18 of 20  26 of 30, 19 of 20  25 of 30, 19 of 20
worst skew (ns)             0.335 (obj_clk)     0.398 (obj_clk)     0.417 (core_clk)
core_clk / req_clk          2.408 / 1.889       2.440 / 1.775       3.000 / 2.493
insertion, slow (ns)
chip power, whole run (mW)  17.68               17.66               61.44 (sustained window)
==========================  ==================  ==================  ========================

The clock-gated chip meets its four power goals over the sustained window:
20.32 mW in the standard cells, 14.12 in the SRAMs, 27.00 in the pads and
61.44 for the chip.

Pad ring
--------

``make pad-ring-drc`` on the three new GDS (each about 11 minutes)::

  main deck: 0 markers counted, 0 at the cut, 939 of recommended rules
  maximal deck: 0 markers counted, 2425 / 2328 / 2347 at the cut, 1255 of recommended rules

The markers at the cut are fill squares and wires that the cut splits
(GFil.b, GFil.j, M2Fil.a1 to M5Fil.a1, TM2Fil.a, M3.d), all within 2 um of
the cut's inner edge at 340 um. The recommended-rule markers are Pad.fR
(exit metal of the pad cells into the bond pads, 939), Pad.kR (TopVia2
under the bond pads' opening, 1152 in the deck's count) and Pad.d1R (drawn
Activ of the kit's IO cells within 11.2 um of a bond pad opening, 103). The
deep run counts a marker once per cell variant, so these counts are not
counts of places. ``make pad-ring-drc-trial`` moved 5 IOVdd pads (the sixth,
on the west edge, has the corner on its right) against their neighbours
and failed on each level, as it must, with 287 Cnt.b markers. A first try
of the decks in flat mode had not finished the main deck after 30 minutes
(7.5 GB, and the maximal deck 11 GB); in deep mode the main deck takes 6
minutes and the maximal deck 10.

Project checks
--------------

All passed on the new layouts: ``flow-checks``, ``clock-report``,
``reset-report``, ``occ-sim``, ``scan-sim``, ``reset-x``, ``idle-power``,
``pad-ring-drc`` and ``pad-ring-drc-trial`` of each level,
``extra-bench`` and ``extra-bench-trial``, ``gating-gated-trees-trial``,
``gating-bench-entry`` and its trial, ``power-side-by-side``,
``power-side-by-side-netlist`` and ``power-side-by-side-trial``. ``make
handoff RELEASE=1.4`` and ``make handoff RELEASE=3.2`` (which makes release
2.4's views first) read every view back; each pinout equals
``doc/pinout.rst``, and release 3.2's LEF and pinout equal release 2.4's
byte for byte. ``make gds-digest-write-N`` wrote the three digests, and
``make gds-digest-N`` found each GDS equal on all 56 layers.

Idle power (project check, OpenROAD's timer): 3.76% on the 48-link chip
(2.07 of 55.18 mW), 3.26% on the 64-link chip (1.96 of 59.99 mW) and 10.76%
on the clock-gated chip (2.17 of 20.15 mW).

Not run in this run, since the sources are those of run 042: ``make
power-formal``, ``make power-mutant-miters``, ``make power-dont-care`` and
``make power-mutant15``. Not run: ``make signoff`` from a clean clone.

CI
--

``.ci/run`` on a clean clone of commit 573abcd, with an empty HOME, ended
``25 passed, 0 failed`` in 691 s, while the clock-gated level's sign-off run
shared the machine.
