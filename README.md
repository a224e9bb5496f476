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

The picture is the routed chip of the release run, run 018 (`make
doc-picture`, drawn from the routed DEF, so without seal ring and fill), with
the standard cells coloured by unit: the object FIFO and the two region
banks under the north pads, the four bitmap banks around their merge
channel, and the packet FIFO east of the lower row. The request delay lines
are the short rows at the east pads.

## Targets and results

All figures come from run 018, the release run: `make signoff
SIGNOFF_ARGS=--release` and `make handoff` on a fresh clone of commit
5e3b386 beside the project's checkout, so that the locked limits are
compared. Timing is sign-off's, with extracted parasitics, 5% OCV and the
specification's uncertainty.

| target | limit | measured | |
|---|---|---|---|
| setup, func, shift and capture, slow corner (1.08 V, 125 C) | slack >= 0 | +0.466 ns worst | met |
| hold, all three modes, slow and fast corners | slack >= 0 | +0.024 ns worst (fast) | met |
| request bus at the pads: 5.6 ns setup, 1.0 ns hold against `req_clk_out` | slack >= 0 | +0.462 ns setup (slow), +0.471 ns hold (fast) | met |
| skew within each clock group, the OCC registers included | <= 0.6 ns | 0.374 ns worst (core_clk in shift, slow); OCC registers 0.075 ns (slow), 0.251 ns (fast) | met |
| insertion, core_clk and req_clk pads to flops and macro clock pins | <= 3.5 ns | 2.723 ns core_clk, 1.819 ns req_clk (slow) | met |
| idle standard-cell power against sustained workload | <= 15% | 3.83% (1.53 of 40.04 mW, typical corner) | met |
| OCC simulation: two functional-rate pulses per capture request, none in shift, unbroken clock in func | pass | pass, 8 requests on each OCC | met |
| utilization and die | 53% square core unless the pad ring sets a larger die; die goal 7,840,000 um2 | die 2800 um square (7,840,000 um2), set by the 27 east pads; core 2040 um square, 42.8% utilization | met |
| signal routing on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | | sign-off routing check pass, detailed route 0 violations | met |
| static IR drop per rail | <= 3% | 0.24% | met |
| crossings per object (object bus) | <= 1.0 | 1.0 | met |
| region lookups per core cycle | >= 1.0 | 1.0 | met |
| bitmap updates per core cycle | >= 2.0 | 2.0 | met |
| req_clk cycles per packet | <= 4.0 | 4.0 | met |
| DRC (kit main and density rules) and LVS | no violation | pass, pass | met |
| testbench coverage, lines and branches | >= 90% | 99.4%, 98.4% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | met |
| standard cells as sign-off counts them | planned 38,000 (about 31,000 corrected to the trial synthesis at 48 links), at most 1.5 times that | 37,738 logic cells, 47,086 placed with buffers and ties | met |

## Status

Run 018 gives `SIGNOFF PASS` for the level `padma_rrc` with `--release`, and
the project's own checks pass on the same build: the flow's layout checks
(request outputs through their own delay cells), the clock report (OCC
registers held to the skew limit), the reset trees, the OCC, scan shift and
four-state reset simulations, and idle power. `signoff/pending` is empty.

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
and fill, about 5), `make signoff` (the sign-off command and the project's
own checks, about 20 minutes), `make handoff` (the hand-off views and their
read-back, under a minute) and `make doc-picture`.

The sign-off command is `signoff`, installed on the build machine; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools and their versions are in `tools/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, the bench under sign-off with mutants and coverage, synthesis through placement with its constraint, macro and supply checks, the floorplan check, the early sign-off, equivalence, and the OCC, scan and reset simulations; it ends with a line `N passed, N failed` |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock trees, routing, GDS merge, seal ring and density fill into `build/padma_rrc/` |
| `make handoff` | the hand-off views (GDS, LEF, pinout, Liberty and SPEF per corner, netlists, SDC per mode) into `build/padma_rrc/handoff/`, each read back once |
| `make signoff` | the whole sign-off run and the project's own checks on a fresh build |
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
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | the run table and the record of each run that decided something |
