Run 018: release 1.0
====================

The release run is ``make signoff SIGNOFF_ARGS=--release`` and then
``make handoff``, on a fresh clone of commit 5e3b386 made beside the
project's checkout, so that the lock check compares the limits, with an
empty build folder. Together they took 18 minutes 20 seconds on 15 cores,
about 12 of them in the sign-off command and under a minute in the hand-off
views and their read-back.

A first attempt asked for ``--release`` and ``--record`` together, which the
sign-off command refuses, since a release compares the figures with the
record. The figures were therefore written first by a plain ``--record`` run
on a clean clone of commit 64cb108 (SIGNOFF PASS, 29 checks, the record
written instead of compared) and committed with the run 017 record as
5e3b386. The layout of that clone was identical to run 017's, DEF and
netlist byte for byte. ``--release`` turned up nothing that the plain run
had not.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        63 of 63 items passed, 65 s
  PASS  mutants      2 of 2 items passed, 277 s
  PASS  drc          3 of 3 items passed, 660 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          28 of 28 items passed, 731 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS padma_rrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well (design, size, structure, placement,
antenna, bench, crossings, grid, parasitics, equiv, electrical, corners,
coverage, constrained, sdc, clocks, exceptions, macros, gatesim, power, ir,
routing, rtl, goals).

Own checks
----------

::

  signoff: flow-checks passed        (request_outputs_off_design 0)
  PASS: insertion within 3.5 ns on core_clk and req_clk, skew within 0.6 ns
        in every group, the clock controllers' registers included
  PASS: every reset net with more than 8 sinks is driven by its own balanced
        tree and nothing else, at both corners
  OCC PASS: 8 capture requests, two pulses each on both controllers
  SCAN PASS: 6 chains shifted
  RESET-X PASS: 54 nets known from 100 ns after rst_n fell
  FIGURE idle_power_ratio 0.0383
  8 passed, 0 failed

Hand-off
--------

``make handoff`` wrote every view named in the MANIFEST and read each back:

::

  pinout: PASS, 79 pads (26 outputs) in the order of the design plan
  func slow:    worst setup slack 0.436 ns, worst hold slack 0.102 ns
  func fast:    worst setup slack 3.067 ns, worst hold slack 0.020 ns
  shift slow:   worst setup slack 1.220 ns, worst hold slack 0.102 ns
  capture fast: worst setup slack 2.991 ns, worst hold slack 0.020 ns
  Found 202 unannotated drivers.   (SRAM data outputs that drive no load)
  PASS: GDS and LEF read back

The read-back times each mode's written SDC against the hand-off netlist and
SPEF in the layout tool's timer, so it comes within 0.03 ns of sign-off's
slack without being the same analysis.

=====================================  ==============
figure                                 run 018
=====================================  ==============
setup slack (slow)                     +0.466 ns
hold slack (fast)                      +0.024 ns
request bus setup (slow), hold (fast)  +0.462, +0.471 ns
clock skew, worst group                0.374 ns
OCC registers' skew, slow and fast     0.075, 0.251 ns
insertion, core_clk and req_clk        2.723, 1.819 ns
core reset tree depth                  5
power (workload)                       18.05 mW
idle / sustained power                 3.83%
static IR drop                         0.24%
coverage, lines and branches           99.4%, 98.4%
mutants caught                         26 of 30, 19 of 20
placed cells, logic cells              47,086, 37,738
=====================================  ==============

Not run or not complete
-----------------------

* The kit's extra DRC rules, which sign-off leaves out of a release above
  10,000 cells.
* The coupling of fill to the wires: sign-off extracts from the routed
  database, which holds no fill.
* The equivalence check of sign-off rests 22 of its 25,044 compare points
  (scoreboard buffer registers) on 20,000 random cycles rather than a proof,
  and compares with ``scan_en`` held at 0.
* Glitch power, since the activity comes from a simulation without cell
  delays.
* Five mutants survive, as listed in the README.
* The Liberty models are not timed against a board netlist.
