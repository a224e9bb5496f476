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

The picture is the routed chip of run 016 (`make doc-picture`, drawn from the
routed DEF, so without seal ring and fill): the object FIFO and the two
region banks under the north pads, the four bitmap banks around their merge
channel, and the packet FIFO east of the lower row.

## Targets and results

All figures come from run 016, `make signoff` on a fresh clone of commit
bbb8f53: the whole sign-off and the project's own checks. Later commits
change no RTL, constraint or layout script. Timing is sign-off's, with
extracted parasitics, 5% OCV and the specification's uncertainty.

| target | limit | measured | |
|---|---|---|---|
| setup, func, shift and capture, slow corner (1.08 V, 125 C) | slack >= 0 | +0.205 ns worst | met |
| hold, all three modes, slow and fast corners | slack >= 0 | +0.020 ns worst (fast) | met |
| skew within each domain's tree | <= 0.6 ns | 0.335 ns worst (obj_clk, fast); core_clk 0.286 ns | met |
| insertion, core_clk and req_clk pads to flops and macro clock pins | <= 3.5 ns | 2.777 ns core_clk, 1.932 ns req_clk (slow) | met |
| idle standard-cell power against sustained workload | <= 15% | 3.97% (1.47 of 37.06 mW, typical corner) | met |
| OCC simulation: two functional-rate pulses per capture request, none in shift, unbroken clock in func | pass | pass, 8 requests on each OCC | met |
| utilization and die | 53% square core unless the pad ring sets a larger die | die 2800 um square, set by the 27 east pads; core 2040 um square, 42.5% utilization | met |
| signal routing on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | | sign-off routing check pass; global route 0 overflow on real tracks, detailed route 0 violations | met |
| static IR drop per rail | <= 3% | 0.19% | met |
| crossings per object (object bus) | <= 1.0 | 1.0 | met |
| region lookups per core cycle | >= 1.0 | 1.0 | met |
| bitmap updates per core cycle | >= 2.0 | 2.0 | met |
| req_clk cycles per packet | <= 4.0 | 4.0 | met |
| DRC (kit main and density rules) and LVS | no violation | pass, pass | met |
| testbench coverage, lines and branches | >= 90% | 99.4%, 98.4% | met |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (run 016 draw) | met |
| standard cells as sign-off counts them | planned 38,000 (about 31,000 corrected to the trial synthesis at 48 links), at most 1.5 times that | 37,992 (47,547 placed with buffers and ties) | met |

## Status

Run 016 gives `SIGNOFF PASS` for the level `padma_rrc`, and the project's
own checks (clock report, OCC, scan shift, four-state reset and idle power)
pass on the same build. The design is signed off at commit bbb8f53 with no
pending item. The RTL is frozen at commit c948c02, and coverage runs in CI
from the freeze on.

Points to know, each written up in `runs/` or the specification:

- The chip has 47,547 placed cells, 37,992 without buffers and ties as
  sign-off counts them. The specification's estimate of about 31,000 is
  corrected to the trial synthesis at 48 links, the lowest legal `LINKS`:
  38,000 cells planned, which sign-off holds to at most 1.5 times (run 006
  shows where the cells go: the scoreboard and slot table alone take 22,400).
- The clock report holds each domain's tree to the skew limit. The eight
  registers of each OCC take the pad's clock ahead of the gates and spread by
  0.902 ns, so they are held to the insertion limit only.
- Sign-off runs the kit's main and density DRC rules. The extra rules are not
  run on this die, as sign-off leaves them out above 10,000 cells. Fill is in
  the GDS only, so timing does not include its coupling to the wires.
- The bench leaves five mutants of the run 016 draw alive. Three are lost
  resets (`rd_active_free` and a synchronizer stage of the object FIFO,
  `issue_scan` of bitmap bank 0), whose own inputs bring them to the reset
  value within a few clocks while their domain is in reset. One holds region
  bank A's read enable high during writes, and no reader takes that bank's
  data in a write cycle. One loads the object FIFO's event Gray count in
  every cycle, which gives the same count from the first active cycle on.
  That they change nothing at the pins is reasoned, not proved, and each
  remains a weakness of the bench.
- The hand-off Liberty models leave out the SDC's exceptions with `-through`
  or `-to`, and give IOVDD the core supply's voltage.

The sign-off command is `signoff`, installed on the build machine; only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools and their versions are in `tools/README.rst`.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, the bench under sign-off with mutants and coverage, synthesis through placement with its constraint, macro and supply checks, the floorplan check, the early sign-off, equivalence, and the OCC, scan and reset simulations; it ends with a line `N passed, N failed` |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock trees, routing, GDS merge, seal ring and density fill into `build/padma_rrc/` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode) into `build/padma_rrc/handoff/` |
| `make signoff` | the whole sign-off run and the project's own checks on a fresh build |
| `make bench` | all twelve bench runs in Verilator |
| `make occ-sim`, `make scan-sim`, `make reset-x`, `make clock-report`, `make idle-power` | the project's own checks of targets that the sign-off command does not measure |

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
