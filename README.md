# Padma-RRC

Padma-RRC is the Level-1 readout-request compiler of a collider tracker. It
takes the trigger objects of every accepted event from the Level-1 trigger
processor, looks up the detector regions around each object, collects the
modules to be read out on each of its front-end links, and sends one request
packet per link and crossing window on the request bus. It also emulates every
front end's derandomizer and raises `req_throttle` when a link runs out of
credit, and from release 2.1 on also while every slot of its event table is
taken. The chip is one flat die in IHP SG13G2 with its pad ring: eight SRAM
macros, a 120.24 MHz core clock, and the modes func, shift and capture.
Release 2.2's GDS is the one to hand off for the 64-link product: it is
release 2.1 with a front-end fill that passes the kit's full DRC rule set.
Release 1.2's, release 1.1 with the same fill, is the one for the 48-link
line. Release 3.0 is release 2.1's function laid out again with register
clock gates: standard-cell power falls from 58.39 to 19.89 mW while the
workload is sustained, and the chip's from 99.96 to 61.52 mW. Its level
signs off on every item but the mutant bar, which is listed as a `tool:`
row (below).

![Routed layout of release 3.0](doc/layout-3.0.png)

The picture is release 3.0's routed chip from run 036's layout (`make
gating-doc-picture`), on release 2.0's floorplan, with the standard cells
coloured by unit.

![Register clock gates of release 3.0](doc/clock-gates-3.0.png)

The 248 register clock gates (red circles) and their routed clock trees
(`make gating-clock-picture`, same layout). Each gate stands among its
registers, and every gate drives a buffer tree with at most 8 sinks on a
leaf net.

![Routed layout of release 2.0](doc/layout-2.0.png)

The picture is the routed chip of release 2.0, the 64-link derivative, from
run 021 (`make derivative-doc-picture`, drawn from the routed DEF, so without
seal ring and fill), with the standard cells coloured by unit. The object
FIFO and the two region banks stay under the north pads. The four bitmap
banks sit around their merge channel in the south-west corner, with the
channel open to the east, and the packet FIFO in the south-east corner. The
37 spare-cell groups are the short green-blue rows, and the request delay
lines the short rows at the east pads.

![Release 2.1's ECO wiring](doc/layout-2.1-eco.png)

Release 2.1 is release 2.0 with three spare gates joined by nine rerouted
nets. The picture, from run 022 (`make slots-doc-picture`), shows them over
the cells around the change, shaded by unit as above: the slot table's three
search nets run to an OR2 and a MUX2 of the spare group next to the slot
table (green, left), and 568 um of Metal5 take "some slot is free" to an
AND2 in front of the scoreboard's throttle register (blue, right).

![Front-end fill of releases 2.1 and 2.2](doc/fill-2.2.png)

Release 2.2 changes only the Activ and GatPoly filler of release 2.1's GDS.
The picture, from run 025 (`make fill-doc-picture`), shows 30 um of the
fill ring west of the core in release 2.1 (left) and 2.2 (right): Activ
filler squares in green, GatPoly filler bars hatched in red. Release 2.1
puts two bars on every other square, and the lower one shares the square's
edge, which the end-cap rule GFil.j forbids. Release 2.2 puts one bar across
the middle of every square.

![Routed layout of release 1.0](doc/layout.png)

Release 1.0's routed chip, from run 018 (`make doc-picture`), places the
bitmap block in the middle of the core with the packet FIFO east of its
lower row. Release 1.1 differs from it in two cells of the scoreboard, which
do not show at this scale.

## Targets and results

The release 1.0 figures come from run 018, the release run: `make signoff
SIGNOFF_ARGS=--release` and `make handoff` on a fresh clone of commit
5e3b386 beside the project's checkout, so that the locked limits are
compared. The release 1.1 column comes from run 019, `make signoff` on a
fresh clone of commit 3f18cdc, which rebuilt release 1.0 and signed off both
levels. The release 2.0 column comes from run 021, `make signoff` on a fresh
clone of the release 2.0 commit, which rebuilt and signed off all three
levels, the release 2.1 column from run 024, the same on the release
2.1 commit for all four levels, and the release 2.2 column from run 026, the
same on the release 2.2 commit for all five. Release 2.2's database is
release 2.1's, so its figures are release 2.1's except for the GDS. The release
3.0 column comes from run 036, the level's recording sign-off run in the
work tree, and run 039 repeated it from a clean clone with the other six
levels. Timing is sign-off's, with extracted parasitics, 5% OCV and the
specification's uncertainty.

| target | limit | release 1.0 (run 018) | release 1.1 (run 019) | release 1.2 (run 032) | release 2.0 (run 021) | release 2.1 (run 024) | release 2.2 (run 026) | release 3.0 (run 036) | |
|---|---|---|---|---|---|---|---| --- |---|
| setup, func, shift and capture, slow corner (1.08 V, 125 C) | slack >= 0 | +0.466 ns worst | same | same | +0.517 ns worst | same | same | +0.431 ns worst | met |
| hold, all three modes, slow and fast corners | slack >= 0 | +0.024 ns worst (fast) | same | same | +0.044 ns worst (fast) | same | same | +0.036 ns worst (fast) | met |
| request bus at the pads: 5.6 ns setup, 1.0 ns hold against `req_clk_out` | slack >= 0 | +0.462 ns setup (slow), +0.471 ns hold (fast) | same | same | +0.517 ns setup (slow), +0.414 ns hold (fast) | same | same | port budgets pass (sign-off slack) | met |
| skew within each clock group, the OCC registers included | <= 0.6 ns | 0.374 ns worst (core_clk in shift, slow); OCC registers 0.075 ns (slow), 0.251 ns (fast) | same | same | 0.357 ns worst (core_clk in func and shift, slow); OCC registers 0.085 ns (slow), 0.253 ns (fast) | same | same | 0.389 ns worst (core_clk in func and capture, slow), counted through the register gates | met |
| insertion, core_clk and req_clk pads to flops and macro clock pins | <= 3.5 ns | 2.723 ns core_clk, 1.819 ns req_clk (slow) | same | same | 2.545 ns core_clk, 1.875 ns req_clk (slow) | same | same | 3.020 ns core_clk, 2.637 ns req_clk (slow), through the register gates | met |
| idle standard-cell power against sustained workload | <= 15% | 3.83% (1.53 of 40.04 mW, typical corner) | same | same | 3.82% (1.53 of 40.11 mW, typical corner) | 3.82% (1.53 of 40.11 mW) | same | 10.87% (2.14 of 19.72 mW, OpenROAD's timer) | met |
| OCC simulation: two functional-rate pulses per capture request, none in shift, unbroken clock in func | pass | pass, 8 requests on each OCC | same | same | pass | pass | same | pass | met |
| utilization and die | 53% square core unless the pad ring sets a larger die; die goal 7,840,000 um2 | die 2800 um square (7,840,000 um2), set by the 27 east pads; core 2040 um square, 42.8% utilization | same | same | same die and core, 44.3% utilization | same | same | same die and core, 45.4% utilization | met |
| signal routing on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 |  | sign-off routing check pass, detailed route 0 violations | same | same | sign-off routing check pass, detailed route 0 violations, global route 1 track over the reserve (release 1.0: 1,299) | same, and 0 violations after the ECO | same | sign-off routing check pass, detailed route 0 violations, global route 75 tracks of overflow | met |
| static IR drop per rail | <= 3% | 0.24% | same | same | 0.24% | 0.24% | same | 0.54% at the sustained window's power | met |
| crossings per object (object bus) | <= 1.0 | 1.0 | same | same | 1.0 | 1.0 | same | 1.0 | met |
| region lookups per core cycle | >= 1.0 | 1.0 | same | same | 1.0 | 1.0 | same | 1.0 | met |
| bitmap updates per core cycle | >= 2.0 | 2.0 | same | same | 2.0 | 2.0 | same | 2.0 | met |
| req_clk cycles per packet | <= 4.0 | 4.0 | same | same | 4.0 | 4.0 | same | 4.0 | met |
| DRC (kit main and density rules) and LVS | no violation | pass, pass | same | pass, pass, the kit's extra rules on | pass, pass (fine Metal2 and Metal3 fill) | pass, pass | pass, pass | pass, pass, the kit's extra rules on | met |
| testbench coverage, lines and branches | >= 90% | 99.4%, 98.4% | same | 99.4%, 98.4% with the new reset and commit cases | 99.4%, 98.4% at 64 links | 99.4%, 98.4% with the slot-full case | same | 99.5%, 98.6% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | same | 26 of 30, 19 of 20; the five survivors read against the specification (run 029) | 26 of 30, 19 of 20 at 64 links | 26 of 30, 19 of 20 | same | 25 of 30 and 19 of 20 with the two extra benches (run 040); listed as a tool row | met to release 2.2; not met in 3.0 (listed) |
| standard cells as sign-off counts them | planned 38,000 in release 1.x (about 31,000 corrected to the trial synthesis at 48 links) and 41,000 in release 2.0, at most 1.5 times that | 37,738 logic cells, 47,086 placed with buffers and ties | 37,796 logic cells in the patched synthesis; 47,086 placed, two of them swapped | same | 41,064 logic cells against the planned 41,000, 51,430 placed, 407 of them spare cells | 41,080 logic cells in the patched synthesis; 51,430 placed, 3 of the spare gates now used | same | 44,360 logic cells in synthesis, 42,797 as sign-off counts them, 56,214 placed | met |
| ECO: cells moved, added and removed against release 1.0 | 0, 0, 0 |  | 0, 0, 0 | no [frozen] table; DEF byte-identical to 1.1's |  |  |  | | met |
| ECO: cells resized, nets rerouted | at most 2, at most 7 (derived in run 019) |  | 2 (two gates swapped in place), 7 | no [frozen] table; DEF byte-identical to 1.1's |  |  |  | | met |
| ECO on release 2.0: cells added, removed, moved and resized | 0 each |  |  |  |  | 0, 0, 0, 0 | no [frozen] table; DEF byte-identical to 2.1's | | met |
| ECO on release 2.0: nets rerouted | at most 9, the stage's plan (run 022) |  |  |  |  | 9 | no [frozen] table; DEF byte-identical to 2.1's | | met |
| kit's extra DRC rules (sign-off leaves them out of a release run above 10,000 cells; ran once on release 2.1, on every run of releases 1.2 and 2.2) | no violation (release 2.1: in the ECO's wires) |  |  | none; 0 markers, the first run on a 48-link GDS (run 031) |  | none in the ECO's wires; 23,832 GFil.j in the Activ and GatPoly fill, the same as release 2.0's (run 023) | none; GFil.j 0 with the crossing GatPoly pattern (sign-off drc of `padma_rrc64-fill`) | none; 0 markers | met in 2.2, listed in 2.1 |
| standard-cell power over the sustained window (release 3.0 goal) | <= 35.0 mW |  |  |  |  | 58.39 mW (run 027) |  | 19.89 mW (clock 7.37, sequential 10.61, combinational 1.90) | met |
| SRAM power over the sustained window (release 3.0 goal) | <= 14.2 mW |  |  |  |  | 14.12 mW (run 027) |  | 14.12 mW | met |
| pad power over the sustained window (release 3.0 goal) | <= 27.6 mW |  |  |  |  | 27.46 mW (run 027) |  | 27.50 mW | met |
| whole-chip power over the sustained window (release 3.0 goal) | <= 76.8 mW |  |  |  |  | 99.96 mW (run 027) |  | 61.52 mW | met |

## Status

The clean-clone `make signoff` of all seven levels ran to its end in run
039 (commit 6494dec, 4 h 54 min, `60 passed, 0 failed`). Six levels are
`SIGNOFF PASS`: `padma_rrc` (release 1.0), `padma_rrc-crc` (release 1.1, the
CRC ECO on it), `padma_rrc-fill` (release 1.2, release 1.1 with the
corrected front-end fill), `padma_rrc64` (release 2.0, the 64-link
derivative), `padma_rrc64-slots` (release 2.1, the slot throttle ECO on it)
and `padma_rrc64-fill` (release 2.2, release 2.1 with the corrected
front-end fill). Release 3.0's level, `padma_rrc64-power`, passes every
item but the mutant bar (29 passed), with all four power goals met and the
kit's extra DRC rules run without a marker. The mutant row is on the
pending list (`tb/pending`), so its verdict is `SIGNOFF OPEN`, not `SIGNOFF
PASS`. Run 040 took the level again from a clean clone of 9e45c15 (`make
gating-signoff`, 93 min, `14 passed, 0 failed`): sign-off counts 25 of 30
against the bar of 26 with the second extra bench, and 19 of 20 in control
logic against 14, with every figure as in run 039. The five survivors of
the all-modules draw and the control survivor are shown by the project's
unit proofs to change no output that a reader uses (runs 038 and 040).
That row is a `tool:` row: sign-off's own equivalence proof caps each
survivor's proof at 20 s of processor time, at any patience (tried at
40 in run 040), and does not decide them on this chip in that time. `make
power-mutant-miters` and `make power-dont-care` stand in for it.

Every project check of the seven levels passed in run 039, and every
rebuilt GDS equals its committed digest on all 56 layers. `make handoff
RELEASE=3.0` read every view back, and its LEF and pinout equal release
2.1's (the LEF pin by pin, with the four supply pins in another order).
`make power-formal` passes all eleven proofs (run 040): the bitmap engine's
proof with the full banks now keeps each bank as a solver array shared by
the two sides, with their writes asserted equal, and ends in 6 s where the
banks mapped to flops stayed undecided at 900 s. `make
power-formal-bank-trial` fails on a copy whose bank 3 skips its clear, as
it must. Run 018 signed release 1.0 off with `--release`.

## Release 3.0

Release 3.0 is release 2.1's function at the pins, cycle by cycle, laid out
again on the same die, pads, pinout and floorplan with register clock gates,
so that registers are clocked only when they load. Its RTL is release 2.1's
sources with the patch series of `power/` over them, built in
`build/padma_rrc64_power/src` (`make gating-source`), and `rtl/` and the
released patches stay as they were. The level is `padma_rrc64-power`
(`signoff/padma_rrc64_power.toml`, which includes the locked
`signoff/padma_rrc64_power.limits.toml` unchanged, with the kit's extra
rules on). `make handoff RELEASE=3.0` builds its views.

Power over the workload's sustained window at the typical corner (runs 027
and 036):

| part | release 2.1 | release 3.0 | goal |
|---|---|---|---|
| clock network | 15.15 mW | 7.37 mW | |
| sequential | 41.42 mW | 10.61 mW | |
| combinational | 1.82 mW | 1.90 mW | |
| standard cells | 58.39 mW | 19.89 mW | at most 35.0 mW |
| SRAM macros | 14.12 mW | 14.12 mW | at most 14.2 mW |
| pads | 27.46 mW | 27.50 mW | at most 27.6 mW |
| whole chip | 99.96 mW | 61.52 mW | at most 76.8 mW |

The estimate made before the RTL (run 033) gave 23.8 mW from release 2.1's
load rates, and the placed and clock-tree stages read 14.0 and 17.5 mW with
estimated wires (run 035). The 248 register gates cost 0.59 mW themselves.
Idle power is 10.87% of sustained in the project's check, now run in
OpenROAD's timer (release 2.1: 3.67%, limit 15%).

How it is built (specification, *Register clock gates*):

- 248 gates hold 7,300 of the 8,143 register bits, at least 8 bits each, one
  per scoreboard link over its 20 counter bits and a few over the
  configuration registers that open on SPI writes. Each keeps release 2.1's
  next-state logic, and its enable covers every cycle in which release 2.1
  would load a new value.
- Every gate's test enable is `scan_en`. Every gate also opens while its
  unit is in reset, from a flop set by the unit's reset (run 034 found a
  four-state lock-up without it).
- No SRAM enable needed a change.
- The clock stage keeps each gate where placement put it unless it lies
  over 40 um outside its registers' box, and builds a tree of at least one
  buffer behind every gate. `core_clk`'s insertion is 3.020 ns and its skew
  0.389 ns, counted through the gates.

Checks of the function:

- The locked release 2.1 bench runs unchanged (`make gating-bench-entry`
  shows its entry equal to release 2.1's, file by file).
- `make power-side-by-side` runs release 2.1's RTL beside release 3.0's on
  the twelve bench runs and four more seeds and compares every output on
  every edge outside test mode: 16 of 16 equal. `make
  power-side-by-side-netlist` does the same against the routed netlist, and
  `make power-side-by-side-trial` fails on a copy with one enable term
  dropped, as it must.
- `make power-formal` proves all nine changed units equal to their release
  2.1 versions by k-induction (run 040). The bitmap engine's banks are
  solver arrays, one shared by both sides with every write asserted equal,
  and the same miter with one free read word passes too
  (`tests/power_formal/README.rst`).

Open on this release:

- Mutants: 25 of 30 in the all-modules draw against the bar of 26, and 19
  of 20 in control logic against 14, with the extra benches
  `framing_latency_tb` (mutant 98) and `reset_history_tb` (mutant 15),
  from sign-off of the level on a clean clone of 9e45c15 (run 040; run 036
  had 24). The control survivor 103 equals release 2.1 at the
  configuration registers' outputs (`make power-mutant-miters`). The row on the pending
  list is a `tool:` row. Sign-off replaces a mutant that its proof shows to
  change no output, but that proof does not decide the survivors on the
  whole chip in its time. Each proof is capped at 20 s of processor time
  at any patience, so patience 40 (run 040) left the same five survivors
  as patience 1 and 6. The project's own checks
  stand in for it (`tests/power/mutants/README.rst`, run 038):
  - Mutants 7, 25 and 27 lose a reset. Their units' miters against release
    2.1 pass with each reset driven by a model of the chip's reset
    synchronizer (`make power-mutant-miters`).
  - Mutants 8, 19 and 25 change values only while the valid beside them is
    low, and the units that read those values are proved to ignore them in
    that state (`make power-dont-care`).
  - Mutant 15 reaches `spi_miso`. After a reset that comes while `obj_clk`
    is stopped in the object FIFO's reset handshake, the lookup and update
    cycle stamps read 3 lower (`make power-mutant15`, 112 of 900 pair
    trials). The new extra bench `reset_history_tb` catches it and now
    runs in the level's sign-off.

  The five survivors left therefore change no output that a reader uses,
  so no test can catch more than 25 of 30, and the benches reach that.
  These proofs hold `test_enable` low and chain the units over `rrc_core`
  by argument, not by a proof of the core. The level's verdict with the
  pending list is `SIGNOFF OPEN`.
- In random seeds 4 and 5 the bench fails release 2.1's own RTL against
  its model (30 and 21 errors), and release 3.0 equally. The model closes a
  slot whose hold has run out between two back-to-back objects of its
  event, where the specified walker is never idle, and so splits the event
  over two slots where the chip keeps one. The chip follows the
  specification, and both seeds pass with the model's close changed (`make
  side-by-side-hold`, `tests/side_by_side/README.rst`). The model is
  locked, so the side-by-side test still judges only the comparison there.
- Global routing leaves 75 tracks of overflow in the bitmap channel, which
  detailed routing closes with no violation.
- The tree builder's timing-driven build stops with the gates in, and this
  level builds its trees without the data paths. The cause is not known.

## Release 1.2

Release 1.2 is release 1.1 with the corrected Activ and GatPoly fill of
release 2.2 in its GDS. Function, netlist, routed database, parasitics, die,
pads and pinout are release 1.1's, and every hand-off view but the GDS
equals release 1.1's byte for byte. Release 1.2's GDS is the one to hand
off for the 48-link line, as release 2.2's is for the 64-link product.

Release 1.2 is commit c01de3d, signed off by run 032
(`runs/032-release-1.2.rst`). The level is `padma_rrc-fill`
(`signoff/padma_rrc_fill.toml`, with the locked `signoff/padma_rrc.limits.toml`
unchanged and the kit's extra rules on). It has no `[frozen]` table, for the
reason given under release 2.2, and `make fill48-compare` stands in. `make
handoff RELEASE=1.2` builds its views and compares them with release 1.1's.

Verdict lines of run 032, a plain `make signoff` on a clean clone of
c01de3d (99 minutes, 20 GB of build folder):

    SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS padma_rrc-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64-slots: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults

With a side lane for each fill level, three sign-off runs at once ran out of
the machine's 48 GB, and the kernel killed `padma_rrc-crc` and
`padma_rrc64-fill`, so `make signoff` ended "43 passed, 2 failed". Both
were run again alone in the same clone and passed, as above. Commit
7d45d60 puts both fill levels into one side lane; it has not been run
whole. The project's own checks passed, 39 of 39, and the rebuilt GDS of
releases 1.0 to 2.2 equal their digests on all 56 layers.

The kit's extra rules ran on a
48-link GDS for the first time (run 031). The drc item of `padma_rrc-fill`
ran 863 KLayout rules with density and found no marker, outside the fill or
in it. Its notes name the kit's black boxes and the same 939 Pad.fR markers
inside the pad cells as on the 64-link GDS, which sign-off does not count.

`make fill48-compare` found the database, DEF, netlists and SPEF
byte-identical to release 1.1's, and the GDS equal on 55 layers and
different on the GatPoly filler (5/22) alone (49,324 bars before, 49,949
after). GatPoly covers 17.36% of the die (release 1.1: 18.17%), above the
15% rule, and Activ is unchanged at 37.62%. On a copy with one Metal3 shape
moved by 0.1 um the comparison fails, as `make fill48-compare-trial` checks
in every run. `make handoff RELEASE=1.2` read every view back, its pinout
equals `doc/pinout.rst`, and all 17 views other than the GDS equal release
1.1's byte for byte.

Work done beside release 1.2, each written up in its run:

- The five surviving mutants (run 029). New cases at the pins, written from
  the specification: the shortest soft reset of the object and core
  domains and a 4 ns `rst_n` pulse, each idle and in traffic with words
  from the first crossing after it, with the counters checked against the
  model's ranges; and a bank A commit under walks of that region, with the
  old entry before and the new one after. They catch none of the five.
  Side-by-side runs of each mutant against the RTL found no pin difference
  for four of them, and mutant 97 shifts counter updates by one `obj_clk`
  cycle, which the specification's read and CTRL timing allow.
  Mutant 6 is proved equal to the RTL on the object FIFO behind its reset
  synchronizers by an open formal tool (`make mutant-formal`), where the
  equivalence checker stayed undecided (`make mutant-proofs` fails, and is
  listed). Mutants 15, 18 and 23 are reasoned, not proved, and stay listed.
- The throttle comparison (run 030). The specification now gives the
  chip's header-match rule (a header is matched in the cycle after the
  object ahead of it starts its walk), the model follows it, and release
  2.1's bench compares `req_throttle` with the model over every stretch of
  every case. A copy of the RTL with 12 more core cycles between an object
  and its requests fails `bank_pair` (`make slots-latency-trial`), while 9
  cycles still pass.
- The power baseline of release 2.1 (run 027, `make power-baseline`):
  sign-off gives 99.96 mW over the sustained window, 58.39 mW of it in the
  standard cells, 14.12 mW in the SRAMs and 27.46 mW in the pads. The clock
  network takes 15.15 mW (26% of the standard cells), the scoreboard 13.78
  mW and the bitmap engine 7.14 mW. Of 8,148 registers, 4,125 have a load
  enable and load on 5.6% of their clock edges; the rest load on every edge
  (`make load-enables`). The project's own idle-power check read 40.11 mW
  for the same window, because the layout tool counts half of a
  flip-flop's clock-pin internal power. It now runs in OpenROAD's timer,
  which agrees with sign-off (58.34 mW, idle ratio 3.67%, run 033).
- The tree builder's stop (run 028): five trial placements of release 2.0
  are committed (`make trials`), and the clock stage now builds the trees
  again without scan_clk's when the tree builder stops on it, so all five
  build their trees and route with 0 violations. The released layouts are
  unchanged.

## Release 2.2

Release 2.2 is release 2.1 with a corrected Activ and GatPoly fill in its
GDS. Function, netlist, routed database, parasitics, die, pads and pinout
are release 2.1's, and every hand-off view but the GDS equals release 2.1's
byte for byte. The GDS of releases 1.0 to 2.1 break the kit's GFil.j rule,
one of the extra rules that a foundry runs, so release 2.2's GDS is the one
to hand off for the 64-link product. The 48-link line has its corrected GDS
in release 1.2.

Release 2.2 is commit e5a2134, signed off by run 026
(`runs/026-release-2.2.rst`). The fill script's new setting `--gatpoly
crossing` puts one 4.0 x 1.4 um GatPoly bar across the middle of every 3.4
um Activ square, with 0.3 um beyond each side edge and the long edges 1.0
um inside the square (specification, *Front-end fill of releases 1.2 and 2.2*). The
level is `padma_rrc64-fill` (`signoff/padma_rrc64_fill.toml`, with the
locked `signoff/padma_rrc64.limits.toml` unchanged and the kit's extra
rules on). It has no `[frozen]` table, because sign-off cannot compare a
layout with itself, and `make fill-compare` stands in. `make handoff
RELEASE=2.2` builds its views and compares them with release 2.1's.

Verdict lines of run 026:

    SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64-slots: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64-fill: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed, 41 of 41. The drc item of
`padma_rrc64-fill` ran 863 KLayout rules with density, the extra rules
among them (591 without them), found no marker, and carries no note that
the extra rules were not run. Its notes name the kit's black boxes and the
939 Pad.fR markers inside the pad cells, which sign-off does not count.

Densities from run 025, global with the least and greatest 800 um window:

| layer | rule | release 2.1 | release 2.2 |
|---|---|---|---|
| Activ | 35 to 55% global, 25 to 65% per window | 37.93% (31.59, 43.79) | 37.93% (31.59, 43.79) |
| GatPoly | at least 15% global | 18.00% (13.18, 28.92) | 17.17% (11.78, 28.92) |

The pattern was tried first on a core clip and a fill-ring clip with the
kit's DRC (run 025): GFil.j found 0 markers with it against 255 and 532
with the old pattern, and every other rule the same count with both.

`make fill-compare` found the database, DEF, netlists and SPEF
byte-identical to release 2.1's, and the GDS equal on 55 layers and
different on the GatPoly filler (5/22) alone. On a copy with one Metal3
shape moved by 0.1 um it fails, as `make fill-compare-trial` checks in
every run (runs 025 and 026). `make handoff RELEASE=2.2` read every view
back, its pinout equals `doc/pinout.rst`, and all 17 views other than the
GDS equal release 2.1's byte for byte, the SDC files included.

Releases 1.0 to 2.1 keep the old pattern, the fill script's default. Each
rebuilt GDS is compared with its digest in `digests/`, a shape count, area
and hash of the sorted shapes per layer and datatype, made from run 024's
GDS before the fill script changed. In run 026 all four rebuilt GDS equal
their digests on all 56 layers.

## Release 2.1

Release 2.1 is release 2.0 with `req_throttle` also high while none of the
32 slots is free. In release 2.0 a full slot table stalled the walk with
throttle low, so the object FIFO filled and words were dropped before the
trigger processor was told anything. Die, pads, pinout, clocks, modes,
register map, reset values, packets and CRC are release 2.0's, and a board
must only take throttle as "the chip can accept no more for now" rather than
"some front end is full" (integration notes, *Release 2.1*).

Release 2.1 is commit 4c0fa0d, signed off by run 024
(`runs/024-release-2.1.rst`). It is a metal-only ECO with spare cells on the
routed release 2.0 database (run 022). The patches in `eco/slots/` add the
condition in front of the scoreboard's throttle register, and make the
model, bench and cases for it. The ECO stage (`flow/padma_rrc64/eco_slots.tcl`)
finds the register and the polarity it stores, finds the free-slot search by
simulating the slot-state cones, and joins its three parts with an OR2 and a
MUX2 next to the slot table and an AND2 next to the register. It then keeps
release 2.0's wiring on every net outside its plan. The level is
`padma_rrc64-slots`, configured in `signoff/padma_rrc64_slots.toml` with
the locked `signoff/padma_rrc64.limits.toml` and a `[frozen]` table against
release 2.0. `make handoff RELEASE=2.1` builds its views and checks that its
pinout equals `doc/pinout.rst`.

Verdict lines of run 024:

    SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64-slots: 31 passed; not applicable: rebuilt, levels, faults

Frozen figures against release 2.0: 0 cells added, 0 removed, 0 moved, 0
resized, and 9 nets rerouted, the stage's plan. The spare cells used are
`spare_3_2_or2`, `spare_3_2_mux2` and `spare_3_4_and2`, all in the middle
centre region, and 367 spare gates and all 37 spare flops remain. The new
path from the slot-state registers has +4.662 ns of setup slack at the slow
corner and +0.665 ns of hold at the fast corner in all three modes, and the
register's old input lost 0.32 ns (+1.988 ns). The chip's worst slacks are
unchanged.

- E1: the bench's `slots_full` case allows the dip where a waiting header
  retakes a freed slot (at most two low `req_clk_out` cycles) and checks
  the fall only where a slot frees with no header waiting. It fails on
  release 2.0's routed netlist and passes on release 2.1's.
- E2: the throttle register resets high on a clear-pin flop, so it stores
  the complement, and the stage, reading that from the database, put an
  AND2 of the next state and "some slot is free" in front of it. Sign-off's
  equiv proves the ECO database equal to the patched RTL's synthesis.

The kit's extra DRC rules ran once on the release 2.1 GDS (run 023, 40
minutes). Nothing in the ECO's wires breaks them. They find 23,832 GFil.j
markers where the fill's GatPoly bars overlap its Activ squares. Release
2.0's GDS has as many Activ and GatPoly fill shapes (51,286 and 50,147),
and release 1.x takes the same fill script. Activ and GatPoly are base
layers, so the fault is listed for the next base-layer revision and not
mended in this metal-only release. The kit's recommended pad exit rules
(Pad.fR) mark 939 spots inside the pad and bond-pad cells, which sign-off
does not count.

Release 2.0's open items carry over. Release 2.1 adds these, written up in
run 022:

- The bench bounds a slot's freeing time from the stimulus, since sign-off's
  bench may not reach into the design. A copy of the RTL with 12 more core
  cycles between an object and its requests fails `bank_pair` ("throttle
  low at 353068.8 ns, where every model run has it high from cycle 262 to
  1690"), as `make slots-latency-trial` checks (run 030).
- The bench compares throttle with the model over every stretch of every
  case. The model now matches a header as the chip does, in the cycle after
  the object ahead of it starts its walk (specification, header matching),
  so `bank_pair` fills at model cycles 262 and 229 against the chip's 276,
  and low stretches are judged before a full table too. A gap of up to
  three cycles inside a model run's high stretch counts as high, where a
  freed slot or returned credit is taken again, so pin dips of that length
  still pass (run 030).
- GFil.j in the Activ and GatPoly fill, above, stays in release 2.1's GDS.
  Release 2.2 is the GDS without it.

## Release 2.0

Release 2.0 serves 64 links, the specification's planned count, on release
1.x's die, pad ring, pinout and SRAMs, so a board built for release 1.x takes
it without change. Its function is release 1.1's (CRC start 0xFF). A release
1.x configuration is not enough, because links 48 to 63 are now served: the
configuration must write `DRAIN` for every link below `LINKS_CFG` before
traffic (the specification's *Configuration after rst_n* and the integration
notes). The specification and the interface give every figure that differs
by release.

Release 2.0 is commit 8d3f921, signed off by run 021
(`runs/021-release-2.0.rst`). Its sources are release 1.0's locked RTL in a
copy under `build/padma_rrc64/src`, with release 1.1's patches and those in
`derivative/`: `LINKS` set to 64, and the testbench, case generator and model
for 64 links. The bench takes the link count from `LINKS_CFG`, reaches links
48 to 63 in the workload, the random runs, the round-robin check and the
drain steps, shows throttle on link 63 after its programmed drain time, and fails on a derivative whose link 63 credit is
stuck, which release 1.1's bench passes (design review rows D1 and D2).

It is a new base-layer design (run 020). The bitmap block moved into the
south-west corner with its channel open to the east, and the packet FIFO to
the south-east corner, so the logic uses the whole core and global route
ends 1 track over the routing reserve, against 1,299 in release 1.0. 37
spare-cell groups of ten gates and one scan flop on the core's gated clock,
407 logic cells, are spread over the core and listed by region in the integration
notes (row D3). The 64-link credit arbiter and throttle OR meet with 2.3 ns
or more at the slow corner. The level is `padma_rrc64`, configured in
`signoff/padma_rrc64.toml` with the locked `signoff/padma_rrc64.limits.toml`;
`make handoff RELEASE=2.0` builds its views and checks that its pinout equals
`doc/pinout.rst`.

Verdict lines of run 021:

    SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS padma_rrc64: 30 passed; not applicable: frozen, rebuilt, levels, faults

The open items of release 1.0 below carry over. Release 2.0 adds these,
each written up in run 020 or the specification:

- Global route ends 1 track over the reserve on one Metal2 edge, at the
  mouth of the gap between bitmap banks 0 and 1. Each variant tried in run
  020 moved that edge rather than removing it. Detailed routing is clean.
- In 5 of 19 trial placements the tree builder stopped on the scan clock,
  whose tree did not reach its root. The five are committed as trials
  (`make trials`, run 028). The stop comes from the tree builder balancing
  scan_clk's four sinks against the trees behind them, and needs both
  clock-root gathers of the stage; the rule inside the tree builder was not
  found. The clock stage now builds the trees again without scan_clk's when
  it stops, so all five trials build and route with 0 violations, with 627
  to 709 hold buffers against 547 and up to 8 tracks of global-route
  overflow. The released layouts never stop and are unchanged.
- The structure check reports none of the spare cells' constant outputs, and
  an `[[allow]]` entry for them fails as matching no finding, so they are
  listed in the configuration as comments.
- The derivative's north-east 800 um window needs the fine Metal2 and Metal3
  fill to meet the 25% density rule (27.0% and 28.5% with it).
- The random runs reach links 48 to 60, and link 63 only in directed cases.
  Five of the bench's twelve runs catch link 63's credit stuck.
- The reference model's runs used to end before the last drain time; the
  fix lives in the derivative's bench patch, since release 1.x's model stays
  as it is.
- Sign-off's `rtl` check rests 25 of release 2.0's 26,533 compare points on
  random cycles; its `equiv` check against the synthesis proves every point.

## Release 1.1

Release 1.1 is commit 3f18cdc, signed off by run 019
(`runs/019-release-1.1-crc-eco.rst`). It changes the packet CRC's initial
value from 0x00 to 0xFF, so that an all-zero word stream from a stuck or
unpowered request bus fails the receivers' CRC check. Polynomial, covered
bits, bit order and the missing final inversion stay, and the new CRC is the
old one XOR 0x44. The specification and the interface give the CRC of each
release and the worked example of both (word 3 is 0x01D4 in release 1.1).
The patched model's tests and testbench check the three check values, and
the patched testbench fails on the CRC with release 1.0's routed netlist and
passes with release 1.1's.

The change is an ECO on the routed release 1.0 database, which `make` still
rebuilds and `signoff/padma_rrc.toml` still signs off. The RTL, model,
testbench and case changes are patches in `eco/crc/`, applied to a copy in
`build/padma_rrc_crc/src`, and the patched RTL is synthesized as the ECO's
reference. The ECO stage (`flow/padma_rrc/eco_crc.tcl`) swaps the last XNOR2
of CRC bits 6 and 2 for an XOR2 of the same footprint, in place, and routes
their six nets again. The router also moved the pin access of one neighbour.
No change in the metal layers alone exists, because the flops have no
inverted output, no tree input has an inverted copy and the base layers hold
no spare cells. The ECO's own configuration, `signoff/padma_rrc_crc.toml`
(level `padma_rrc-crc`), holds ports, clock tree, placement, pins, pin order
and outline to release 1.0 and bounds the change.

Verdict lines of run 019:

    SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS padma_rrc-crc: 31 passed; not applicable: rebuilt, levels, faults

Frozen figures: 0 cells moved, 0 added, 0 removed, 2 resized, 7 nets
rerouted. The open items of release 1.0 below carry over unchanged, with one
difference: sign-off's `rtl` check rests 24 of the ECO's 25,044 compare
points on random cycles (release 1.0: 22), while its `equiv` check against
the patched synthesis proves every point. `make handoff RELEASE=1.1` builds
the release 1.1 set into `build/padma_rrc_crc/handoff`, and its `MANIFEST`
names the release.

## Release 1.0

Release 1.0 is commit 5e3b386, signed off by run 018
(`runs/018-release-1.0.rst`). It closes:

- the locked limits (38,000 planned cells, the die-area goal), taken
  unchanged;
- the OCC registers' skew, balanced at its cause and held to 0.6 ns
  (run 017);
- the reset distribution, a planned tree for every reset net (run 017);
- the request bus window, with an eight-cell delay line kept by the layout
  and derived in the specification (run 017);
- the hand-off set: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per
  mode, the pinout (`doc/pinout.rst`), the integration notes and the OCC
  test-mode note, each view read back once by `make handoff`.

Open or listed, each written up in `runs/` or the specification:

- Five mutants of the draw survive on every level. Three are lost resets
  (`rd_active_free` and a synchronizer stage of the object FIFO,
  `issue_scan` of bitmap bank 0), one holds region bank A's read enable high
  during writes, and one loads the object FIFO's event Gray count in every
  cycle. The bench's cases of the shortest resets, of traffic right after
  them, and of a bank A commit under walks catch none of them (run 029).
  Side-by-side runs against the RTL show no pin difference for the first
  four, whose rules are listed in `tests/mutants/README.rst`, and the
  fifth only delays counter updates by one `obj_clk` cycle, which the
  specification's timing of register reads and CTRL writes allows.
  Mutant 6 is proved equal to the RTL by an open formal tool (`make
  mutant-formal`, 14 minutes), after the equivalence checker stayed
  undecided (`make mutant-proofs` fails). Mutants 15, 18 and 23 have no
  proof.
- Sign-off runs the kit's main and density DRC rules, and leaves the extra
  rules out above 10,000 cells unless a level turns them on. They ran once
  on the release 2.1 GDS (run 023) and found the GFil.j fault of the Activ
  and GatPoly fill, which every GDS of releases 1.0 to 2.1 holds. Releases
  1.2 and 2.2 mend it and pass them (runs 031 and 026).
- Fill is in the GDS only, so neither timing nor the SPEF includes its
  coupling to the wires.
- The Liberty models leave out the SDC's exceptions with `-through` or `-to`,
  and are not timed against a board netlist.
- The hand-off SPEF comes from the layout tool's extractor, 2.6% above
  sign-off's capacitance.
- The table's idle figures come from the project's idle-power check as it
  ran in the layout tool, which counts half of a flip-flop's clock-pin
  internal power (run 027). The check now reads power in OpenROAD's timer,
  and gives release 2.1 58.34 mW sustained and 2.14 mW idle, a ratio of
  3.67% against the 15% limit (run 033).
- Sign-off's equivalence check rests 22 of its 25,044 compare points on
  random simulation rather than a proof, and its power leaves out glitches.
- The placed cell count is 47,086, with 37,738 logic cells against the plan
  of 38,000.

To rebuild every view from a clean checkout: link `build/` to an empty
folder, then `make gds` (layout, about 2 minutes, then GDS merge, seal ring
and fill, about 5), `make signoff` (all six levels, with the two ECOs, the derivative, the two
corrected fills and their GDS, the sign-off command and the project's own
checks, 99 minutes and 20 GB from an empty build folder in run 032), `make handoff`, `make
handoff RELEASE=1.1`, `1.2`, `2.0`, `2.1` or `2.2` (the hand-off views and their
read-back, a few minutes each), `make doc-picture`, `make
derivative-doc-picture`, `make slots-doc-picture` and `make
fill-doc-picture`.

The sign-off command is `signoff`, installed on the build machine; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools and their versions are in `tools/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, the bench under sign-off with mutants and coverage, the two ECOs' and the derivative's patched model tests and their lock, design and bench under sign-off, synthesis through placement with its constraint, macro and supply checks, the floorplan check, the early sign-off and equivalence for release 1.0 and the derivative, the OCC, scan and reset simulations, and release 3.0's bench, bench entry and side-by-side run against release 2.1; it ends with a line `N passed, N failed` |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock trees, routing, GDS merge, seal ring and density fill into `build/padma_rrc/` |
| `make handoff` | the hand-off views (GDS, LEF, pinout, Liberty and SPEF per corner, netlists, SDC per mode) into `build/padma_rrc/handoff/`, each read back once; `RELEASE=1.1` takes the CRC ECO's database, `RELEASE=2.0` the derivative's, `RELEASE=1.2` the CRC ECO's with the corrected fill, `RELEASE=2.1` the slot throttle ECO's, `RELEASE=2.2` the same with the corrected fill and `RELEASE=3.0` the clock-gated layout, whose pinouts must equal `doc/pinout.rst`; the views of releases 1.2 and 2.2 but the GDS must equal those of releases 1.1 and 2.1, and release 3.0's LEF and pinout must equal release 2.1's |
| `make signoff` | the whole sign-off run and the project's own checks on a fresh build, release 1.0, the CRC ECO and its corrected fill, the 64-link derivative, the slot throttle ECO on it and its corrected fill, and release 3.0; the fill levels' checks run one after the other in a lane beside the others once every GDS is built, so that at most two sign-off runs go at once |
| `make gating-gds`, `make gating-signoff` | release 3.0: release 2.1's sources with `power/` over them, synthesis and the layout with clock gates to GDS in `build/padma_rrc64_power/`; sign-off of the level and the project's own checks on it |
| `make gating-gated-trees`, `make gating-gated-trees-trial`, `make gating-clock-report`, `make gating-clock-picture`, `make gating-doc-picture` | a buffer tree behind every register gate with leaf nets of 8 sinks at most, and the check failing on the placement and on a copy without one buffer; insertion and skew counted through the gates, and the gating checks; the pictures of the gates and of the layout |
| `make gating-bench-entry`, `make gating-bench-entry-trial`, `make power-side-by-side`, `make power-side-by-side-netlist`, `make power-side-by-side-trial`, `make side-by-side-hold` | release 3.0's bench entry against release 2.1's; release 2.1's RTL beside release 3.0's RTL or routed netlist, every output on every edge outside test mode, and the trial with one enable term dropped; release 2.1's RTL on seeds 4 and 5 and a directed case, against the model and against the specified slot close |
| `make power-formal`, `make power-formal-trial`, `make power-extra-bench`, `make power-mutant-proofs` | the k-induction miters of each changed unit against release 2.1's (fails while one is undecided); the miter on a dropped enable term, which must fail, and `make power-formal-bank-trial`, the bitmap engine's miter on a bank that skips its clear, which must fail; the extra bench for the power level's mutants; the mutant proofs of `tests/power/mutants/` (fails while one is undecided) |
| `make power-mutant-miters`, `make power-mutant-miter-trial`, `make power-dont-care`, `make power-dont-care-trial` | the surviving power mutants' unit miters against release 2.1, with free resets and with the chip's reset synchronizers; their trials, which must fail; the proofs that the readers of values held while their valid is low ignore them, and their trials |
| `make power-mutant15`, `make power-mutant15-trial`, `make power-mutant15-bench` | release 3.0 beside mutant 15 at every pin through resets that come while `obj_clk` is stopped, passing only when a pin differs; its trials; the extra bench `reset_history_tb` on releases 3.0 and 2.1 and on mutant 15 |
| `make derivative` | release 2.0: the patched copy, its synthesis and the layout with its own macro plan and spare cells to GDS in `build/padma_rrc64/` |
| `make derivative-signoff` | sign-off of the derivative and the project's own checks on its database |
| `make derivative-wide-paths`, `make derivative-free-area` | the worst paths into the 64-link credit arbiter and the throttle OR at both corners; free standard-cell area by region |
| `make slots` | release 2.1: the patched copy of release 2.0's sources, its synthesis, the ECO stage on the routed release 2.0 database, GDS merge and fill into `build/padma_rrc64_slots/` |
| `make slots-signoff` | sign-off of the slot throttle ECO and the project's own checks on its database |
| `make slots-paths`, `make slots-bench-netlists`, `make slots-spares`, `make slots-extra-drc` | setup and hold into the throttle register on both levels in every mode; the release 2.1 testbench's slot-full case on both levels' netlists; spare cells left and free area by region; sign-off's drc check with the kit's extra rules (about 40 minutes) |
| `make fill-inputs`, `make fill-signoff-run` | release 2.2: release 2.1's database and netlists copied and its merged layout filled with the crossing GatPoly pattern into `build/padma_rrc64_fill/`; sign-off of the level with the kit's extra rules (about 50 minutes) |
| `make fill48-inputs`, `make fill48-compare`, `make fill48-compare-trial`, `make fill48-signoff-run` | release 1.2: the same for release 1.1's database into `build/padma_rrc_fill/`, its comparison with release 1.1, the failing trial and the sign-off with the kit's extra rules |
| `make fill-clips`, `make fill-compare`, `make fill-compare-trial`, `make gds-digest-1.0` (and `-1.1`, `-2.0`, `-2.1`, `-2.2`) | the pattern on a core clip and a fill-ring clip with the kit's DRC; release 2.2 against release 2.1, byte for byte and layer by layer; the comparison on a copy with a moved Metal3 shape, which must fail; a rebuilt earlier GDS against its digest |
| `make eco` | release 1.1: the patched copy, its synthesis, the ECO stage on the routed release 1.0 database, GDS merge and fill into `build/padma_rrc_crc/` |
| `make eco-signoff` | sign-off of the ECO level and the project's own checks on its database |
| `make eco-paths`, `make eco-bench-netlists` | setup and hold through the swapped gates on both levels; the patched testbench on both levels' netlists |
| `make power-baseline`, `make load-enables` | sign-off's power over release 2.1's sustained window by part, unit and clock tree; its registers by load enable with their load rates |
| `make place-power`, `make cts-power`, `make stage-power POWER_STAGE=NAME STAGE_POWER_BUILD=DIR` | standard-cell power by class and the clock gates' share at placement or after the clock tree, from the workload on the stage's netlist, with wires estimated from placement (run 033) |
| `make gating-estimate` | release 3.0's standard-cell power estimated gate by gate from release 2.1's load rates, a probe of its RTL and the clock gate's Liberty power (run 033); it reads release 2.1's idle-power run from `build/power64_slots` |
| `make trials`, `make cts-trial TRIAL=NAME` | the five layout trials of release 2.0 whose tree builder once stopped on scan_clk, each in `build/trials/NAME`, and a summary line for each |
| `make slots-latency-trial` | release 2.1's bench on a copy of its RTL with 12 more core cycles of latency, which must fail |
| `make free-area`, `make workload-timeline` | free standard-cell area by region; the workload run's SPI and object timeline behind the power figures |
| `make bench` | all twelve bench runs in Verilator |
| `make flow-checks`, `make clock-report`, `make reset-report`, `make occ-sim`, `make scan-sim`, `make reset-x`, `make idle-power` | the project's own checks of targets that the sign-off command does not measure |
| `make request-window` | the parts of the request bus's output window at both corners |
| `make load-enables` | release 2.1's registers grouped by load enable, from a flat copy of its RTL, with each group's load rate in the workload's sustained window, into `build/load_enables/load_enables.rpt` |

The test command is `make ci`. It needs the installed `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and Python 3 with
pytest (`.ci/run` installs it).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes, the OCC test-mode note and the layout pictures |
| `rtl/` | SystemVerilog, one module per file; the chip top is `padma_rrc` |
| `tb/`, `tests/` | the chip testbench, generated cases, own simulations and the pending list `tb/pending`; `tests/mutants/` holds release 2.x's five surviving mutants as patches with their reading against the specification, `tests/power/` release 3.0's unit comparisons, mutants and extra bench, `tests/side_by_side/` and `tests/power_formal/` release 3.0's comparisons with release 2.1 |
| `model/` | the Python reference model |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | the layout scripts, by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of the seven levels and of the power baseline, and the locked limits |
| `power/` | release 3.0's patch series over release 2.1's sources, and its design description |
| `digests/` | per layer and datatype, the shape count, area and hash of the sorted shapes of the GDS of releases 1.0 to 2.2 and 3.0, written by `scripts/gds_digest.py` |
| `eco/` | the two ECOs' patches and design descriptions: `eco/crc/` for release 1.1, `eco/slots/` for release 2.1 |
| `derivative/` | release 2.0's patches (64 links, bench, generated cases) and its design description |
| `runs/` | the run table and the record of each run that decided something |
