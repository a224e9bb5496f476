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

The picture is the routed chip of run 012 (`make picture-final`): the object
FIFO and the two region banks under the north pads, the four bitmap banks
around their merge channel, and the packet FIFO east of the lower row.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, the bench under sign-off with mutants and coverage, synthesis through placement with its constraint, macro and supply checks, the floorplan check, the early sign-off, equivalence, and the OCC, scan and reset simulations; it ends with a line `N passed, N failed` |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock trees, routing, fill and GDS into `build/padma_rrc/` |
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
