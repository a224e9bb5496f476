Run 034: release 3.0's clock-gated RTL and its comparison with release 2.1
===========================================================================

Release 3.0's RTL is release 2.1's sources with the patch series of
``power/`` over them (``make gating-source``). Patch 00 gives every gated
unit a ``test_enable`` port from ``scan_en``. Patches 10 to 70 put register
groups behind ``clock_gate`` instances, one unit or unit group each, and
keep release 2.1's next-state logic, so that a gate's enable only has to
cover every cycle in which release 2.1 would load a new value.

Gates by unit
-------------

=======================  =====  =====  ===========================================
unit                     patch  gates  register bits behind gates
=======================  =====  =====  ===========================================
scoreboard               10     90     2,529 of 2,648
configuration registers  20     20     1,159
slot table               30     67     1,075
FIFOs and transmitter    40     13     284
bitmap engine            50     29     1,066
region lookup            60     7      550
cone expander            70     22     637
total                           248    7,300 of 8,143
=======================  =====  =====  ===========================================

The gate list and each enable are in the specification (*Register clock
gates*). Three choices were made against the plan's first reading. The
scoreboard's queued-link list is gated eight entries to a gate, since at
its 7.3% publish rate a gate's own clock pin costs more than the extra
bits clocked per write. The per-link gates and the take gate use the take
request rather than the accept, which comes late from the bitmap engine.
No SRAM enable needed a change, because every chip select and write enable
of release 2.1 already serves an access that the function uses.

Faults found on the way
-----------------------

* The first bench run of patches 20 and 50 to 70 failed every case ("register
  0003 reads 0000 after power-up, expected 0010", "STATUS 0018 during the
  bank clear"). The bench holds ``rst_n`` low from time zero, so a gated
  register with a reset only takes its reset value on a clock edge, and
  its gate was closed. The gates now also open while their unit is in
  reset.
* A four-state run of the placed netlist (``make cts-power``) stopped with
  ``req_throttle unknown`` at 765 us. The bitmap engine's issue gate takes
  its enable from ``issue_mask`` and ``issue_address``, which have no
  reset, so the gate's latch and the registers held X for good. Opening
  every gate while its unit is in reset loads them from known values, as
  release 2.1 did on every edge, and the same netlist run then ends
  ``BENCH PASS`` with 0 errors (the netlist before the change: ``BENCH FAIL
  (183162 errors)``).
* Taking that reset term from the reset net itself left the configuration
  reset with 1,294 sinks behind synthesis's buffers and no reset tree
  (``make gating-reset-report``: "1294 sinks and no reset tree"). The term
  now comes from a flop per unit and domain (``in_reset``), set by the
  reset and cleared on the first edge after it, so the reset nets drive
  reset pins alone.

Comparison with release 2.1
---------------------------

=====================================================  =====================================
test                                                   result
=====================================================  =====================================
locked bench on the level's RTL, 12 runs               19 of 19 items pass
``make gating-bench-entry``                            bench files, cases, model, runs and
                                                       time equal release 2.1's (51 files)
``make power-side-by-side`` (RTL beside RTL), the 12   16 of 16 runs equal, 2,278,103 edges
runs and random seeds 3 to 6                           on each request output, 239,356 on
                                                       ``spi_miso``, 711,930 on ``scan_out``
``make power-side-by-side-trial``, link 1's gate       differs in 7 of 16 runs, as it must
without its drain-start term
module comparisons (``tests/power``), random inputs,   0 differences; each fails on a copy
three seeds each, every output every edge              with one enable term dropped
four-state run of the synthesized netlist              ``BENCH PASS``
=====================================================  =====================================

In random seeds 4 and 5 the bench fails release 2.1's own RTL as well (30
and 21 errors, packets that the model merges differently). Releases 2.1 and
3.0 are equal at the pins there, so only the comparison is judged on seeds 3
to 6. The mismatch between release 2.1 and its model on these seeds is
listed.

Not done
--------

* The side-by-side test does not compare glitches between edges, outputs
  during a test-mode stretch or before the next ``rst_n`` release, or
  ``scan_out`` in the netlist run.
* Two terms of the region lookup's update enable (``walk_d3``,
  ``second_d1``) are not exercised by any random module run, and the
  give-back and ``owe_all`` terms of the link gates are reached by one
  bench run each.
