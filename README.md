# Padma-RRC

Padma-RRC is the Level-1 readout-request compiler of a collider tracker. It
takes the trigger objects of every accepted event from the Level-1 trigger
processor, looks up the detector regions around each object, collects the
modules to be read out on each of its front-end links, and sends one request
packet per link and crossing window on the request bus. It also emulates every
front end's derandomizer and raises `req_throttle` when a link runs out of
credit. The chip is one flat die in IHP SG13G2 with its pad ring: eight SRAM
macros, a 120.24 MHz core clock, and the modes func, shift and capture.

![Routed layout](doc/layout.png)

The picture is the routed chip of the release 1.0 run, run 018 (`make
doc-picture`, drawn from the routed DEF, so without seal ring and fill), with
the standard cells coloured by unit: the object FIFO and the two region
banks under the north pads, the four bitmap banks around their merge
channel, and the packet FIFO east of the lower row. The request delay lines
are the short rows at the east pads. Release 1.1 differs from it in two
cells of the scoreboard, which do not show at this scale.

## Targets and results

The release 1.0 figures come from run 018, the release run: `make signoff
SIGNOFF_ARGS=--release` and `make handoff` on a fresh clone of commit
5e3b386 beside the project's checkout, so that the locked limits are
compared. The release 1.1 column comes from run 019, `make signoff` on a
fresh clone of commit 3f18cdc, which rebuilt release 1.0 and signed off both
levels. Timing is sign-off's, with extracted parasitics, 5% OCV and the
specification's uncertainty.

| target | limit | release 1.0 (run 018) | release 1.1 (run 019) | |
|---|---|---|---|---|
| setup, func, shift and capture, slow corner (1.08 V, 125 C) | slack >= 0 | +0.466 ns worst | same | met |
| hold, all three modes, slow and fast corners | slack >= 0 | +0.024 ns worst (fast) | same | met |
| request bus at the pads: 5.6 ns setup, 1.0 ns hold against `req_clk_out` | slack >= 0 | +0.462 ns setup (slow), +0.471 ns hold (fast) | same | met |
| skew within each clock group, the OCC registers included | <= 0.6 ns | 0.374 ns worst (core_clk in shift, slow); OCC registers 0.075 ns (slow), 0.251 ns (fast) | same | met |
| insertion, core_clk and req_clk pads to flops and macro clock pins | <= 3.5 ns | 2.723 ns core_clk, 1.819 ns req_clk (slow) | same | met |
| idle standard-cell power against sustained workload | <= 15% | 3.83% (1.53 of 40.04 mW, typical corner) | same | met |
| OCC simulation: two functional-rate pulses per capture request, none in shift, unbroken clock in func | pass | pass, 8 requests on each OCC | same | met |
| utilization and die | 53% square core unless the pad ring sets a larger die; die goal 7,840,000 um2 | die 2800 um square (7,840,000 um2), set by the 27 east pads; core 2040 um square, 42.8% utilization | same | met |
| signal routing on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | | sign-off routing check pass, detailed route 0 violations | same | met |
| static IR drop per rail | <= 3% | 0.24% | same | met |
| crossings per object (object bus) | <= 1.0 | 1.0 | same | met |
| region lookups per core cycle | >= 1.0 | 1.0 | same | met |
| bitmap updates per core cycle | >= 2.0 | 2.0 | same | met |
| req_clk cycles per packet | <= 4.0 | 4.0 | same | met |
| DRC (kit main and density rules) and LVS | no violation | pass, pass | same | met |
| testbench coverage, lines and branches | >= 90% | 99.4%, 98.4% | same | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | same | met |
| standard cells as sign-off counts them | planned 38,000 (about 31,000 corrected to the trial synthesis at 48 links), at most 1.5 times that | 37,738 logic cells, 47,086 placed with buffers and ties | 37,796 logic cells in the patched synthesis; 47,086 placed, two of them swapped | met |
| ECO: cells moved, added and removed against release 1.0 | 0, 0, 0 | | 0, 0, 0 | met |
| ECO: cells resized, nets rerouted | at most 2, at most 7 (derived in run 019) | | 2 (two gates swapped in place), 7 | met |

## Status

Run 019 gives `SIGNOFF PASS` for both levels, `padma_rrc` (release 1.0,
rebuilt from a clean checkout) and `padma_rrc-crc` (release 1.1, the CRC ECO
on it), and the project's own checks pass on both builds: the flow's layout
checks (request outputs through their own delay cells), the clock report
(OCC registers held to the skew limit), the reset trees, the OCC, scan shift
and four-state reset simulations, idle power, and on release 1.1 the patched
testbench on both levels' netlists. Run 018 signed release 1.0 off with
`--release`. `signoff/pending` is empty.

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

- Five mutants of the draw survive. Three are lost resets (`rd_active_free`
  and a synchronizer stage of the object FIFO, `issue_scan` of bitmap bank
  0), whose own inputs bring them to the reset value within a few clocks
  while their domain is in reset. One holds region bank A's read enable high
  during writes, and no reader takes that bank's data in a write cycle. One
  loads the object FIFO's event Gray count in every cycle, which gives the
  same count from the first active cycle on. That they change nothing at the
  pins is reasoned, not proved.
- Sign-off runs the kit's main and density DRC rules. The extra rules are not
  run on this die, as sign-off leaves them out above 10,000 cells.
- Fill is in the GDS only, so neither timing nor the SPEF includes its
  coupling to the wires.
- The Liberty models leave out the SDC's exceptions with `-through` or `-to`,
  and are not timed against a board netlist.
- The hand-off SPEF comes from the layout tool's extractor, 2.6% above
  sign-off's capacitance.
- Sign-off's equivalence check rests 22 of its 25,044 compare points on
  random simulation rather than a proof, and its power leaves out glitches.
- The placed cell count is 47,086, with 37,738 logic cells against the plan
  of 38,000.

To rebuild every view from a clean checkout: link `build/` to an empty
folder, then `make gds` (layout, about 2 minutes, then GDS merge, seal ring
and fill, about 5), `make signoff` (both levels, with the ECO and its GDS,
the sign-off command and the project's own checks, 37 minutes from an
empty build folder in run 019),
`make handoff` or `make handoff RELEASE=1.1` (the hand-off views and their
read-back, under a minute) and `make doc-picture`.

The sign-off command is `signoff`, installed on the build machine; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools and their versions are in `tools/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, the bench under sign-off with mutants and coverage, the ECO's patched model tests and its lock, design and bench under sign-off, synthesis through placement with its constraint, macro and supply checks, the floorplan check, the early sign-off, equivalence, and the OCC, scan and reset simulations; it ends with a line `N passed, N failed` |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock trees, routing, GDS merge, seal ring and density fill into `build/padma_rrc/` |
| `make handoff` | the hand-off views (GDS, LEF, pinout, Liberty and SPEF per corner, netlists, SDC per mode) into `build/padma_rrc/handoff/`, each read back once; `RELEASE=1.1` takes the ECO's database |
| `make signoff` | the whole sign-off run and the project's own checks on a fresh build, release 1.0 and then the CRC ECO |
| `make eco` | release 1.1: the patched copy, its synthesis, the ECO stage on the routed release 1.0 database, GDS merge and fill into `build/padma_rrc_crc/` |
| `make eco-signoff` | sign-off of the ECO level and the project's own checks on its database |
| `make eco-paths`, `make eco-bench-netlists` | setup and hold through the swapped gates on both levels; the patched testbench on both levels' netlists |
| `make free-area`, `make workload-timeline` | free standard-cell area by region; the workload run's SPI and object timeline behind the power figures |
| `make bench` | all twelve bench runs in Verilator |
| `make flow-checks`, `make clock-report`, `make reset-report`, `make occ-sim`, `make scan-sim`, `make reset-x`, `make idle-power` | the project's own checks of targets that the sign-off command does not measure |
| `make request-window` | the parts of the request bus's output window at both corners |

The test command is `make ci`. It needs the installed `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and Python 3 with
pytest (`.ci/run` installs it).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes and the OCC test-mode note |
| `rtl/` | SystemVerilog, one module per file; the chip top is `padma_rrc` |
| `tb/`, `tests/` | the chip testbench, generated cases, own simulations |
| `model/` | the Python reference model |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | the layout scripts, by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of both levels, locked limits and the open items |
| `eco/` | release 1.1's patches and the ECO level's design description |
| `runs/` | the run table and the record of each run that decided something |
