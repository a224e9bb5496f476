# Padma-RRC

Padma-RRC is the Level-1 readout-request compiler of a collider tracker. It
takes the trigger objects of every accepted event from the Level-1 trigger
processor, looks up the detector regions around each object, collects the
modules to be read out on each of its front-end links, and sends one request
packet per link and crossing window on the request bus. It also emulates every
front end's derandomizer and raises `req_throttle` when a link runs out of
credit, and on the 64-link chips also while every slot of its event table is
taken. The chip is one flat die in IHP SG13G2 with its pad ring: eight SRAM
macros, a 120.24 MHz core clock, and the modes func, shift and capture.

Three product lines are handed off, each laid out from its own sources on
the same die, pad ring and pinout:

| release | chip | sign-off level | sources |
|---|---|---|---|
| 1.4 | 48 links | `padma_rrc` | `rtl/` with the CRC start value of `eco/crc/` and the fixes of `fixes/` |
| 2.4 | 64 links, throttle while every slot is taken | `padma_rrc64` | the same with the patches of `derivative/` and `eco/slots/` |
| 3.2 | release 2.4 with register clock gates | `padma_rrc64-power` | release 2.4's sources with the patch series of `power/` |

All three carry the fixes of `fixes/`: a packet starts only while the
scoreboard's list of queued links has room, the throttle register keeps the
core clock running until it has taken the end of the bank clear after
`rst_n`, and two ignored region entries with one link count once in
`IGNORED_LINK` (*The fixes*, below). They are releases 1.3, 2.3 and 3.1
laid out again with a 1 um IO filler beside every supply pad: the kit's
supply pads break its contact space rule where they abut another pad, and
the east edge of those releases had three such places (*The pad ring*,
below). Releases 1.4 and 2.4 are signed off; release 3.2 passes every item but the mutant bar, which is listed as a `tool:` row (*Status*).

![Routed layout of release 3.2](doc/layout-3.2.png)

Release 3.2's routed chip from run 043 (`make gating-doc-picture`), drawn
from the routed DEF without seal ring and fill, with the standard cells
coloured by unit. The object FIFO and the two region banks stay under the
north pads, the four bitmap banks sit around their merge channel in the
south-west corner, and the packet FIFO is in the south-east corner.

## Targets and results

All figures come from run 043: the three levels' layouts built in the work
tree from the flow files of commit ff36d41 (the later commits add checks,
documents, records and digests) and `signoff run` on each, with the
project's own checks. Timing is sign-off's, with extracted parasitics, 5%
OCV and the specification's uncertainty.

| target | limit | release 1.4 (`padma_rrc`) | release 2.4 (`padma_rrc64`) | release 3.2 (`padma_rrc64-power`) | |
|---|---|---|---|---|---|
| setup, func, shift and capture, slow corner (1.08 V, 125 C) | slack >= 0 | +0.421 ns worst | +0.471 ns worst | +0.472 ns worst | met |
| hold, all three modes, slow and fast corners | slack >= 0 | +0.039 ns worst (fast) | +0.059 ns worst (fast) | +0.051 ns worst (fast) | met |
| request bus at the pads: 5.6 ns setup, 1.0 ns hold against `req_clk_out` | slack >= 0 | port budgets pass in sign-off's slack check | same | same | met |
| skew within each clock group, the OCC registers included | <= 0.6 ns | 0.335 ns worst (obj_clk in capture and shift, fast); OCC registers 0.089 ns (slow), 0.254 ns (fast) | 0.398 ns worst (obj_clk in capture and shift, fast); OCC registers 0.090 ns (slow), 0.255 ns (fast) | 0.417 ns worst (core_clk, slow), counted through the register gates | met |
| insertion, core_clk and req_clk pads to flops and macro clock pins | <= 3.5 ns | 2.408 ns core_clk, 1.889 ns req_clk (slow, worst mode) | 2.440 ns core_clk, 1.775 ns req_clk (slow, worst mode) | 3.000 ns core_clk, 2.493 ns req_clk (slow, worst mode), through the register gates | met |
| idle standard-cell power against sustained workload (OpenROAD's timer, typical corner) | <= 15% | 3.76% (2.07 of 55.18 mW) | 3.26% (1.96 of 59.99 mW) | 10.76% (2.17 of 20.15 mW) | met |
| OCC simulation: two functional-rate pulses per capture request, none in shift, unbroken clock in func | pass | pass, 8 requests on each OCC | pass | pass | met |
| utilization and die | 53% square core unless the pad ring sets a larger die; die goal 7,840,000 um2 | die 2800 um square (7,840,000 um2), set by the 27 east pads with the IO fillers beside its supply pads; core 2040 um square, 42.8% utilization | same die and core, 44.3% | same die and core, 45.2% | met |
| signal routing on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | | routing check pass, detailed route 0 violations, global route 32 tracks of overflow | same, global route 2 tracks | same, global route 305 tracks | met |
| static IR drop per rail | <= 3% | 0.26% | 0.23% | 0.52% at the sustained window's power | met |
| crossings per object, region lookups and bitmap updates per core cycle, req_clk cycles per packet | <= 1.0, >= 1.0, >= 2.0, <= 4.0 | 1.0, 1.0, 2.0, 4.0 | 1.0, 1.0, 2.0, 4.0 | 1.0, 1.0, 2.0, 4.0 | met |
| DRC (kit main, density and extra rules) and LVS | no violation | pass, pass | pass, pass | pass, pass | met |
| DRC of the pad ring (kit main and maximal decks on the ring cut out of the GDS, `make pad-ring-drc`) | no marker of a required rule | 0 markers; recommended rules listed (*Status*) | same | same | met |
| testbench coverage, lines and branches | >= 90% | 99.4%, 98.4% | 99.4%, 98.4% | 99.5%, 98.6% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 25 of 30, 19 of 20; listed as a tool row | met in 1.4 and 2.4; not met in 3.2 (listed) |
| standard cells as sign-off counts them | planned 38,000 at 48 links and 41,000 at 64, at most 1.5 times that | 38,106 logic cells, 47,555 placed | 40,321 logic cells, 50,862 placed, 407 of them spare cells | 42,216 logic cells, 54,978 placed | met |
| standard-cell power over the sustained window (release 3.x goal) | <= 35.0 mW | | | 20.32 mW (clock 7.74, sequential 10.64, combinational 1.94) | met |
| SRAM power over the sustained window (release 3.x goal) | <= 14.2 mW | | | 14.12 mW | met |
| pad power over the sustained window (release 3.x goal) | <= 27.6 mW | | | 27.00 mW | met |
| whole-chip power over the sustained window (release 3.x goal) | <= 76.8 mW | | | 61.44 mW | met |

## Status

Run 043 laid the three lines out again with the spaced pad ring and ran
`signoff run` on each level with the project's own checks
(`runs/043-pad-ring-gaps.rst`):

| level | verdict |
|---|---|
| `padma_rrc` (release 1.4) | `SIGNOFF PASS`, 29 passed (record written by the run) |
| `padma_rrc64` (release 2.4) | `SIGNOFF PASS`, 29 passed (record written by the run) |
| `padma_rrc64-power` (release 3.2) | `SIGNOFF OPEN`, 28 passed (record written by the run); open: mutants (listed `tool:` row, survivors as in run 042) |

Every project check of the three levels passed on the new layouts: flow
checks, clock and reset reports, OCC, scan and four-state reset
simulations, idle power, the pad-ring DRC and its trial, the gated-tree
check and its trial, the bench entry, the side-by-side runs against release
2.4 on the RTL and the routed netlist with their trial, and the
request-path bench and its trial. `make handoff` for releases 1.4, 2.4 and
3.2 read every view back, and each pinout equals `doc/pinout.rst`. The
layouts moved the figures recorded in run 042, so each level ran with
`--record` and `runs/signoff.csv` holds run 043's. `make power-formal` (all
eleven proofs) ran in run 042 on the same sources and was not run again.
`.ci/run` on a clean clone of commit 573abcd with an empty HOME ended
`25 passed, 0 failed` in 691 s, while a sign-off run shared the machine.

Open or listed:

- Mutants on `padma_rrc64-power`: 25 of 30 against the bar of 26, and 19
  of 20 in control logic. The row in `tb/pending` is a `tool:` row:
  sign-off's proof, which replaces a mutant that changes no output, is
  capped at 20 s of processor time at any patience and does not decide the
  survivors 7, 8, 19, 25 and 27 on the whole chip. The project's unit
  proofs show that none of them changes an output that a reader uses
  (`make power-mutant-miters`, `make power-dont-care`,
  `tests/power/mutants/README.rst`); they hold `test_enable` low and chain
  the units over `rrc_core` by argument.
- The tree builder's timing-driven build stops with the register gates in,
  so the clock-gated level builds its trees without the data paths. The
  cause is not known.
- Global routing leaves overflow that detailed routing closes with no
  violation: 32 tracks on 27 edges on the 48-link chip, 2 on the 64-link
  chip and 305 on 228 edges on the clock-gated chip.
- The kit's recommended pad rules have markers in the pad ring of all three
  GDS, which the pad-ring DRC lists and does not fail on: Pad.fR (exit
  metal of the pad cells into the bond pads), Pad.kR (TopVia2 under the
  opening of the flow platform's `bondpad_70x70`) and Pad.d1R (drawn Activ
  of the kit's IO cells within 11.2 um of a bond pad's opening). They come
  from the kit's pad cells and the platform's bond pad, which the project
  uses as they are; no required rule has a marker there.
- Sign-off's drc still counts no marker inside a pad cell. The pad ring is
  covered by the project's `make pad-ring-drc`, which is not part of
  `signoff run`.
- With every event naming every link, the unfixed 64-link RTL shows the
  link-list overflow only by the scoreboard's assertion; the mixed-link
  case shows it at the pins. A credit returned early by a packet or so is
  not seen at the pins.
- The reference model's late header walk cost is 3 cycles, one short of
  the chip's bound for a header right after a header while a slot closes
  (plan, *Timing in the reference model*).
- In random seeds 4 and 5 the bench fails the 64-link RTL against its model,
  which closes a slot between two back-to-back objects of its event where
  the specified walker is never idle (`make side-by-side-hold`,
  `tests/side_by_side/README.rst`). The model is locked.
- Some figures of the plan and the integration notes (free area by region,
  the arbiter slacks, gate placement) were measured on the layouts of
  releases 1.1, 2.0 and 3.0 and are labelled so.

## The fixes

Every release up to 3.0 had three faults in its RTL, which the patches of
`fixes/` mend on every line. Each fix is the last patch of its line's
series, and `rtl/`, the model, the testbench, the cases and the earlier
patches stay as they are locked.

| patch | fault | fix |
|---|---|---|
| `10-link-list.patch` | The packet FIFO frees a packet's words once its read side has prefetched them, while the scoreboard pops that packet's link from its list only when the fourth word has been read. With 128 packets listed and a few words in the read buffer, a 129th packet overwrote the oldest link, so one link's credit never returned (the 48-link chip then held `req_throttle` high for good) and another's returned early. | A packet starts only while the list holds fewer than 128 links. |
| `20-throttle-wake.patch` | After `rst_n` no credit is owed, so the idle gate closed in the cycle in which the bank clear ended, before the throttle register took its end. `req_throttle` stayed high until an SPI frame or an object word woke the core. | The throttle register is a wake term of the core clock's idle gate. Throttle is low whenever the chip idles, so idle power does not change. |
| `30-ignored-link.patch` | A bank A and a bank B entry with one link at or above `LINKS` counted two in `IGNORED_LINK` for one update (48 links only). | Two ignored entries with one link count once. |
| `40-retirement-comment.patch` | The scoreboard's opening comment said that it serves the links after the scan. | It says that links are served while the scan runs. |

`tests/extra_bench/request_flow_tb.sv` tests them at the pins on each
line, and sign-off counts its cases for mutants and coverage:

| case | what it checks |
|---|---|
| `full_packet_fifo` | 60 events 50 crossings apart, each naming every link, with `req_clk` running and the packet FIFO full: every packet leaves once with its contents, words leave only while throttle is low, throttle falls after the last drain time and stays low, `STATUS` reads 0x0018, and with `DEPTH` 1 one more event gives a packet on every link |
| `full_packet_fifo_mixed` | the same with events alternating over all 64 links and over 38 of them, so that at 64 links a lost list entry names another link |
| `full_packet_fifo_stopped` | the same with `req_clk` stopped while the FIFO fills (`PACKET_COUNT` stays at 128) and started again |
| `throttle_after_reset` | `req_throttle` falls within 4 `req_clk` cycles plus 8 core cycles of the end of the clear, after power-up and after two `rst_n` pulses with the clocks running |
| `ignored_link_pair` | 48 links only: `IGNORED_LINK` reads 1 after one update of link 50 from both banks |

`make extra-bench` runs them on the three lines (13 runs, all pass), and
`make extra-bench-trial` takes the fixes out of copies of each line's RTL
and passes only if every case fails there (14 runs). On the unfixed 64-link
lines `full_packet_fifo` shows nothing at the pins, because the overwritten
entry names the same link as the new packet, and it fails only by the
scoreboard's assertion `list_never_overflows`; `full_packet_fifo_mixed`
and `full_packet_fifo_stopped` fail there by the bench's own errors. The
bench does not see a credit that returns early by a packet or so, since
only the throttle OR shows at the pins.

## The pad ring

Sign-off's drc takes the kit's pads as black boxes and counts no marker
inside one. Where a supply or input pad abuts the kit's IOVdd pad on its
right-hand side, the two pads' contacts come closer than the contact space
rule allows (Cnt.b, 0.18 um), and IOVdd and Vdd pads against each other
break the TopVia2 space rule (TV2.b). The east edge's 27 pads filled it exactly, so in
releases 1.3, 2.3 and 3.1 each of its three IOVDD pads abutted its IOVSS pad
(at y = 400, 1040 and 1920 um) and broke Cnt.b, and sign-off passed them.

- `make pad-pairs` places every ordered pair of the chip's seven pad cells
  side by side from the kit's pad layout and runs both decks on them. Seven
  pairs break Cnt.b or TV2.b abutting; with one 1 um IO filler
  (`sg13g2_Filler200`) between, none breaks any rule (run 043).
- The floorplan places every pad by position: 1 um goes to each gap beside a
  supply pad or corner first, then the rest of the edge to its narrowest
  gaps, and IO fillers fill every gap. The pad order is unchanged.
- The east edge takes its 13 such gaps from the bond-pad and seal-ring
  offset, now 133.5 um a side instead of 140. The die stays 2800 um square.
  The bond pads stand 27.1 um inside the seal ring, where the kit
  recommends 25 um (Pad.dR), and moved by up to 15.5 um; `doc/pinout.rst`
  gives the new centres.
- `make check-floorplan` (in CI, on every level) fails where a supply pad is
  closer than 1 um to a pad or corner. It lists 13 places on release 1.3's
  layout.
- `make pad-ring-drc` cuts the four edge bands, 340 um deep, out of the
  final GDS and runs the kit's main deck (`ihp-sg13g2.drc`) and maximal deck
  (`sg13g2_maximal.drc`) on them. Any marker of a required rule fails it;
  markers of recommended rules and markers where the cut splits a fill
  square or wire are listed. On release 1.3's GDS it fails with 123
  Cnt.b markers on the east edge. `make pad-ring-drc-trial` moves each
  IOVdd pad back against its neighbour and passes only if the check then
  fails on Cnt.b (287 markers on release 1.4).

![East edge of release 1.4 at y = 1040 um](doc/pad-gap-1.4.png)

The east edge of release 1.4 where IOVDD (below) meets IOVSS (above), from
the GDS of run 043 (`make pad-gap-picture`): the pad cells on the left, the
1 um IO filler between them outlined, the bond pads and their fill on the
right, and the seal ring at the die's edge.

In run 043 the pad-ring DRC counted no marker of a required rule on any of
the three GDS, in either deck. It listed the fill squares and wires that the
cut splits (about 2,400 markers, all within 2 um of the cut) and the
recommended pad rules Pad.fR, Pad.kR and Pad.d1R (*Status*), and its trial
failed on Cnt.b on each level.

## Release 1.4, the 48-link chip

Release 1.4 is release 1.2's function with the fixes, laid out anew on
release 1.0's floorplan with the pad ring's fillers, and with the crossing
GatPoly fill of release 1.2 in its GDS. Its sources are built in `build/padma_rrc/src` (`make
line48-source`), its description is `fixes/design48.json`, and the level
is `padma_rrc` (`signoff/padma_rrc.toml` with the locked
`signoff/padma_rrc.limits.toml` and the kit's extra rules on). `make
handoff RELEASE=1.4` builds its views and checks its pinout against
`doc/pinout.rst`.

![Routed layout of release 1.4](doc/layout-1.4.png)

The bitmap block sits in the middle of the core with the packet FIFO east
of its lower row (run 043, `make doc-picture`).

Sign-off in run 043, which wrote the level's figures to `runs/signoff.csv`:

    SIGNOFF PASS padma_rrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The kit's extra rules ran with the main and density rules and found no
marker; sign-off notes the 939 Pad.fR markers inside the pad cells and does
not count them. The project's own checks passed: the flow checks, the
clock, reset, OCC, scan and four-state reset simulations, idle power
(3.76%), the pad-ring DRC and its trial, the request-path bench and its
trial. Mutants 6, 15, 18 and 23 of the all-modules draw
survive, read in `tests/mutants/README.rst` (mutant 6 proved equal on the
unchanged object FIFO by `make mutant-formal`, run 029); 96 and 109 survive in the control draw, within its
bar.

## Release 2.4, the 64-link chip

Release 2.4 is release 2.2's function with the fixes: 64 links, and
`req_throttle` also high while none of the 32 slots is free. It is laid out
anew on release 2.0's floorplan with its 37 spare-cell groups and the pad
ring's fillers, and its GDS takes the crossing GatPoly fill. Its sources are built in
`build/padma_rrc64/src` (`make derivative-source`), its description is
`derivative/design.json`, and the level is `padma_rrc64`
(`signoff/padma_rrc64.toml` with the locked
`signoff/padma_rrc64.limits.toml` and the kit's extra rules on). `make
handoff RELEASE=2.4` builds its views.

![Routed layout of release 2.4](doc/layout-2.4.png)

The bitmap banks sit around their merge channel in the south-west corner
with the channel open to the east, and the packet FIFO in the south-east
corner. The spare-cell groups are the short green-blue rows (run 043,
`make derivative-doc-picture`).

Sign-off in run 043, which wrote the level's figures:

    SIGNOFF PASS padma_rrc64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed as on the 48-link chip, with idle power at 3.26%.
The region banks' write data runs along the north edge to both banks, and
the routing repair keeps 25% in hand so that its slew holds at sign-off's
slow corner (run 041). Mutants 6, 15, 18 and 23 survive as on the 48-link
chip, with 19 of 20 caught in the control draw.

## Release 3.2, the clock-gated chip

Release 3.2 is release 2.4's function at the pins, cycle by cycle, with
register clock gates, so that registers are clocked only when they load.
Its sources are release 2.4's with the patch series of `power/` over them,
built in `build/padma_rrc64_power/src` (`make gating-source`). The series
applies to the fixed sources unchanged. The level is `padma_rrc64-power`
(`signoff/padma_rrc64_power.toml` with the locked
`signoff/padma_rrc64_power.limits.toml` and the kit's extra rules on).
`make handoff RELEASE=3.2` builds its views, and its LEF and pinout must
equal release 2.4's.

![Register clock gates of release 3.2](doc/clock-gates-3.2.png)

The 248 register clock gates (red circles) and their routed clock trees
(run 043, `make gating-clock-picture`). Each gate stands among its
registers, and every gate drives a buffer tree with at most 8 sinks on a
leaf net.

Sign-off in run 043, which wrote the level's figures:

    SIGNOFF OPEN padma_rrc64-power (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Power over the workload's sustained window at the typical corner (sign-off,
run 043; release 2.1's from run 027):

| part | release 2.1 | release 3.2 | goal |
|---|---|---|---|
| clock network | 15.15 mW | 7.74 mW | |
| sequential | 41.42 mW | 10.64 mW | |
| combinational | 1.82 mW | 1.94 mW | |
| standard cells | 58.39 mW | 20.32 mW | at most 35.0 mW |
| SRAM macros | 14.12 mW | 14.12 mW | at most 14.2 mW |
| pads | 27.46 mW | 27.00 mW | at most 27.6 mW |
| whole chip | 99.96 mW | 61.44 mW | at most 76.8 mW |

Idle power is 10.76% of sustained in the project's check (2.17 of 20.15
mW in OpenROAD's timer). The clock stage builds its trees without the data
paths, because the tree builder's timing-driven build stops with the gates
in (`tools/README.rst`); `core_clk`'s insertion is 3.000 ns and its skew
0.417 ns at the slow corner, counted through the gates. All 248 gates meet
setup and hold at their enable pins (`make gating-clock-report`).

How it is built (specification, *Register clock gates*):

- 248 gates hold 7,300 of the 8,143 register bits, at least 8 bits each, one
  per scoreboard link over its 20 counter bits and a few over the
  configuration registers that open on SPI writes. Each keeps the ungated
  next-state logic, and its enable covers every cycle in which the ungated
  chip would load a new value.
- Every gate's test enable is `scan_en`. Every gate also opens while its
  unit is in reset, from a flop set by the unit's reset.
- No SRAM enable needed a change.
- The clock stage keeps each gate where placement put it unless it lies
  over 40 um outside its registers' box, and builds a tree of at least one
  buffer behind every gate.

Checks of the function against release 2.4:

- The 64-link bench runs unchanged (`make gating-bench-entry` shows its
  entry equal to release 2.4's, file by file).
- `make power-side-by-side` runs release 2.4's RTL beside release 3.2's on
  the twelve bench runs and four more seeds and compares every output on
  every edge outside test mode. `make power-side-by-side-netlist` does the
  same against the routed netlist, and `make power-side-by-side-trial`
  fails on a copy with one enable term dropped, as it must.
- `make power-formal` proves the nine changed units equal to release 2.4's
  by k-induction, with the bitmap engine's banks as solver arrays
  (`tests/power_formal/README.rst`).

## Earlier releases

Releases 1.0 to 3.0 were laid out as release 1.0 and release 2.0 with ECOs
and GDS changes on their routed databases: the CRC start value (1.1), the
slot throttle (2.1), the corrected front-end fill (1.2, 2.2) and the
clock-gated layout (3.0). Their figures, verdicts and open items are in
`runs/`, up to run 040. Releases 1.0 to 2.1 keep the GFil.j markers of the
old GatPoly fill; releases 1.2, 2.2 and every release from 1.3 on have the
crossing fill, shown here from run 025 (`make fill-doc-picture` at commit
8978156): Activ filler squares in green, GatPoly bars hatched in red, the
old pattern on the left and the crossing one on the right.

Releases 1.3, 2.3 and 3.1 were the three lines with the fixes, laid out
from their sources on the abutting east pads, and are in run 042. Their
GDS break the kit's contact space rule Cnt.b at the east edge's three
IOVDD/IOVSS pairs (*The pad ring*); commit 33c86b3 builds them and checks
their digests.

![Front-end fill, old and crossing](doc/fill-2.2.png)

The ECO stages and fill levels no longer build: `eco/crc/eco.mk`,
`eco/slots/slots.mk`, `eco/fill/fill.mk`, the ECO scripts
`flow/padma_rrc/eco_crc.tcl` and `flow/padma_rrc64/eco_slots.tcl`, their
sign-off configurations (`signoff/padma_rrc_crc.toml`,
`signoff/padma_rrc_fill.toml`, `signoff/padma_rrc64_slots.toml`,
`signoff/padma_rrc64_fill.toml`) and the GDS digests of `digests/` stay in
the tree outside the build and CI. They run at commit 8978156, whose `make
signoff` rebuilds those seven levels. The digests of releases 1.3, 2.3 and
3.1 stay in `digests/` as well.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the landing checks: the 48-link model's tests and cases, the bench under sign-off with mutants and coverage, the 64-link model test, lock, design and bench, for each of the three levels the flow through placement with its constraint, macro and supply checks, the floorplan check, the early sign-off and equivalence, the 48-link OCC, scan and reset simulations, the clock-gated chip's bench, bench entry and side-by-side run against release 2.4, and the request-path bench with its trial; it ends with a line `N passed, N failed` |
| `make gds`, `make derivative-gds`, `make gating-gds` | releases 1.4, 2.4 and 3.2: the level's sources, synthesis, floorplan, scan, grid, placement, clock trees, routing, GDS merge, seal ring and fill, into `build/padma_rrc/`, `build/padma_rrc64/` and `build/padma_rrc64_power/` |
| `make signoff` | the three layouts from a clean checkout, `signoff run` on each level and the project's own checks; the 64-link level's checks run in a lane beside the others, so that at most two sign-off runs go at once |
| `make signoff-run`, `make derivative-signoff`, `make gating-signoff` | one level's sign-off run (with its own checks for the last two) |
| `make handoff RELEASE=1.4` (or `2.4`, `3.2`) | the hand-off views (GDS, LEF, pinout, Liberty and SPEF per corner, netlists, SDC per mode), each read back once; every pinout must equal `doc/pinout.rst`, and release 3.2's LEF and pinout must equal release 2.4's |
| `make extra-bench`, `make extra-bench-trial` | the request-path bench on the three lines' RTL, and on copies without the fixes, where every case must fail |
| `make gds-digest-1.4` (or `-2.4`, `-3.2`), `make gds-digest-write-1.4` | a rebuilt GDS against its digest in `digests/`, and the digest written from the GDS |
| `make pad-pairs`, `make pad-ring-drc`, `make pad-ring-drc-trial`, `make pad-gap-picture` (and `derivative-` and `gating-` forms of the two pad-ring checks) | the kit's main and maximal DRC decks on every ordered pair of the chip's pad cells, abutting and with a 1 um filler between, failing if a pair with the filler breaks a required rule or no abutting pair breaks one; the decks on the pad ring cut out of the GDS, failing on any marker of a required rule; the same on a copy with the IOVdd pads moved against their neighbours, which must fail on Cnt.b; the picture of one supply pad gap |
| `make flow-checks`, `make clock-report`, `make reset-report`, `make occ-sim`, `make scan-sim`, `make reset-x`, `make idle-power` (and their `derivative-` and `gating-` forms) | the project's own checks of targets that the sign-off command does not measure |
| `make gating-gated-trees`, `make gating-gated-trees-trial`, `make gating-clock-report`, `make gating-clock-picture`, `make gating-doc-picture` | a buffer tree behind every register gate with leaf nets of 8 sinks at most, and the check failing on the placement and on a copy without one buffer; insertion and skew counted through the gates; the pictures |
| `make gating-bench-entry`, `make gating-bench-entry-trial`, `make power-side-by-side`, `make power-side-by-side-netlist`, `make power-side-by-side-trial`, `make side-by-side-hold` | release 3.2's bench entry against release 2.4's; release 2.4's RTL beside release 3.2's RTL or routed netlist, every output on every edge outside test mode, and the trial with one enable term dropped; the 64-link RTL on seeds 4 and 5 and a directed case, against the model and against the specified slot close |
| `make power-formal`, `make power-formal-trial`, `make power-formal-bank-trial` | the k-induction miters of each gated unit against release 2.4's (fails while one is undecided); the miters on a dropped enable term and on a bitmap bank that skips its clear, which must fail |
| `make power-mutant-miters`, `make power-mutant-miter-trial`, `make power-dont-care`, `make power-dont-care-trial`, `make power-mutant15`, `make power-mutant15-trial`, `make power-mutant15-bench` | the clock-gated level's surviving mutants: unit miters against release 2.4 with free resets and with the chip's reset synchronizers, the proofs that the readers of values held while their valid is low ignore them, mutant 15 at the pins, each with its trial that must fail |
| `make derivative-cases-patch`, `make slots-cases-patch`, `make slots-latency-trial` | the 64-link case patches written again by the generator; the 64-link bench on a copy of its RTL with 12 more core cycles of latency, which must fail |
| `make power-baseline`, `make load-enables`, `make gating-estimate`, `make place-power`, `make cts-power`, `make stage-power POWER_STAGE=NAME STAGE_POWER_BUILD=DIR` | power studies: sign-off's power over the sustained window of release 2.4 by part and unit, its registers by load enable, the estimate of the gated chip from load rates, and standard-cell power at placement or after the clock tree |
| `make trials`, `make cts-trial TRIAL=NAME` | the five layout trials of release 2.0 whose tree builder once stopped on scan_clk |
| `make request-window`, `make workload-timeline`, `make bench`, `make doc-picture` (and `derivative-`, `gating-`) | the request bus's output window at both corners; the workload's SPI and object timeline; the twelve bench runs in Verilator on the 48-link RTL; the layout pictures |

The test command is `make ci`. It needs the installed `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and Python 3 with
pytest (`.ci/run` installs it). `SIGNOFF PASS` counts as signed off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes, the OCC test-mode note and the layout pictures |
| `rtl/` | SystemVerilog as locked at release 1.0, one module per file; the chip top is `padma_rrc` |
| `fixes/` | the fixes that every line applies last, the bench path patches of the 48-link and 64-link sources, and the 48-link level's design description |
| `eco/` | the CRC start value (`eco/crc/`) and the slot throttle (`eco/slots/`) as patches that the lines apply, and the earlier ECO and fill make files outside the build |
| `derivative/` | the 64-link patches (link count, bench, generated cases) and the 64-link level's design description |
| `power/` | the clock-gated chip's patch series and its design description |
| `tb/`, `tests/` | the chip testbench, generated cases, own simulations and the pending list `tb/pending`; `tests/extra_bench/` the request-path bench, `tests/mutants/` release 1.x's and 2.x's surviving mutants as patches with their reading, `tests/power/` the clock-gated chip's unit comparisons, mutants and extra benches, `tests/side_by_side/` and `tests/power_formal/` its comparisons with the 64-link RTL |
| `model/` | the Python reference model |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | the layout scripts, by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of the three levels and of the power baseline, the earlier levels' configurations, and the locked limits |
| `digests/` | per layer and datatype, the shape count, area and hash of the sorted shapes of the GDS of every release from 1.0 to 3.2, written by `scripts/gds_digest.py` |
| `runs/` | the run table and the record of each run that decided something |
