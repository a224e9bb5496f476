Run 033: idle power on OpenROAD's timer, and release 3.0's power estimated before its RTL
==========================================================================================

Release 3.0 lays out release 2.1's function again with registers clocked
only when they load. Before any RTL is written, this run measures release
2.1 again with the project's idle-power check, now in OpenROAD's timer, and
estimates release 3.0's standard-cell power group by group from release
2.1's load rates and the clock gate's own power. It ran in the work tree on
release 2.1's routed database (the one run 024 signed off), with at most
three threads.

Idle-power check on OpenROAD's timer
------------------------------------

The check read its power in the layout tool, which counts only half of a
flip-flop's clock-pin internal power (run 027). ``make idle-power`` now
runs the same Tcl script in ``openroad`` (``POWER_TIMER``, three threads).
The window logic and the failures are those of the old check: a simulation
that did not exit cleanly or did not pass, a dump that ends early, a
missing report and too few annotated pins all fail. Two faults showed on
the first run in the new timer, and both are mended in
``scripts/idle_power.py`` and ``scripts/idle_power.tcl``:

* The timer escapes the brackets of instance names (``bank\[3\]``) and
  leaves the backslash bare in its JSON, so the first run stopped with
  ``IDLE-POWER FAIL: unparsed power report .../sustained.cells.json:
  Invalid \escape``. Such a backslash is now doubled before the JSON is read.
* Its JSON gives three digits by default, which leaves each group total up
  to 0.05 mW off. The reports now ask for six.

An unparsed line in the pin counts and a timer error line now fail the
check too. Each failure was seen once on a bad input, with the run's own
log and dump:

.. code-block:: text

  IDLE-POWER FAIL: the simulation exited with status 1 (124 is a time-out), see build/power64_slots/sim.log
  IDLE-POWER FAIL: the power run wrote no build/power_trials/missing/sustained.cells.json
  IDLE-POWER FAIL: unparsed line 4 of build/power_trials/unparsed/sustained.pins.txt: 'vcd 182299 extra'

The second case ran a timer command that writes nothing, and the third a
stand-in that copies the real reports and adds a line of three fields.

Release 2.1's figures with the new check (``make idle-power
POWER_FINAL=<release 2.1 database> POWER_OUT=build/power64_slots``, with the
arguments of ``make slots-idle-power``):

.. code-block:: text

  sustained: 901532.1 to 918997.1 ns, 51430 standard cells, internal 43.6629 mW, switching 14.6667 mW, leakage 0.0111 mW, total 58.3406 mW
  idle: 958478.1 to 964478.1 ns, 51430 standard cells, internal 1.4145 mW, switching 0.7144 mW, leakage 0.0111 mW, total 2.1400 mW
  FIGURE idle_power_ratio 0.0367
  FIGURE idle_power_annotated_share 0.9970
  IDLE-POWER PASS

=======================  ==================  ==================  ==============
figure                   layout tool         OpenROAD's timer    sign-off
                         (run 024)           (this run)          (run 027)
=======================  ==================  ==================  ==============
sustained, mW            40.108              58.341              58.387
idle, mW                 1.53                2.140
idle against sustained   3.82%               3.67%
clock network, mW        15.4                15.386              15.151
sequential, mW           22.9                41.174              41.421
combinational, mW        1.82                1.781               1.815
=======================  ==================  ==================  ==============

The sustained figure lies 0.08% below sign-off's, and the classes differ by
about 0.24 mW between clock network and sequential, since the two windows
are 25 ns apart and the timers place a few cells in different classes. Run
027's 58.38 and 2.135 mW were the three-digit group totals. The ratio is
well inside the 15% limit.

The estimate
------------

``make gating-estimate`` writes ``build/gating_estimate/gating_estimate.rpt``
and a list of every planned gate, ``gates.tsv``. It reads:

* ``make load-enables``: the 493 register groups of release 2.1 with their
  enables and their load counts in the sustained window (2,101 gated core
  clock edges);
* a probe testbench, ``tests/gating_probe_tb.sv``, which runs the same
  workload on release 2.1's hierarchical RTL and prints, on every gated
  core clock edge, the load conditions that the flat design does not show
  as enables: each link's ``used``, ``owed``, ``drain_timer``, ``expire``
  and ``waiting``, the write select of ``list_link`` and of the packet
  buffer, and the marks and clears of the cone expander's two seen maps;
* release 2.1's power from the idle-power run above, by class and by cell;
* the typical Liberty, for the clock gate against a scan flop.

Every counter change that the probe saw falls inside its load condition
(the script fails otherwise). In the window the counters of eight links
change and the other 56 rest, so each link's condition is open on 0.69%
of edges on average and at most 5.7%.

How the milliwatts are counted
------------------------------

An idle scan flop reads 5.19 uW at the gated core clock, and the drain time
registers, which never load in the window, read 5.17 uW each in this run.
A flop on another clock reads the same in proportion to its clock's edges.
Over all 8,148 register bits that gives 40.745 mW at the clock pins, and the
sequential class's remaining 0.428 mW is data, reset and leakage, which
gating does not change. A gated flop keeps the clock-pin part only for the
edges on which its gate is open.

A gate costs, against a scan flop's clock pin, 0.687 on every edge of its
clock (``sg13g2_slgcp_1`` CLK against ``sg13g2_sdfrbpq_1`` CLK, slew 0.1
ns), 0.690 more on each open edge (GCLK), and 2.18 for each change of its
enable. The timer reads release 2.1's idle gate, which is always open in
the window, at 3.54 uW of internal power, about half of the 7.15 uW that
these ratios give, so the gates' figure is on the high side.

The gates follow these rules:

* One gate per link over its 20 counter bits, open on the OR of the five
  conditions.
* ``list_link`` gated by its write select over blocks of 16 entries (96
  bits), and each of the four packet buffer entries by its own select. The
  seen maps are gated by blocks of 32 regions, each open when the walk marks
  a region of the block or its map is cleared. The script picks the block
  size that costs least among those of at least 8 bits.
* The drain time, window and depth registers behind one gate each, opening
  on an SPI write into that register.
* Every other group with an enable gets its own gate when it holds 8 bits
  or more. Smaller groups share gates within their unit and clock, lowest
  load rates together, and the OR of their conditions is taken as the sum
  of their rates, which can only overstate it.
* Synchronizers, reset synchronizers, the OCCs and the object receiver
  stay on their clocks, and so does every register that release 2.1 loads
  on every edge without an enable (the bitmap pipeline among them).

The clock tree's leaf inverters, with the nets to the clock pins (8.172 mW),
are scaled by their sinks: every sink weighted by its clock's edge rate, a
gated flop by its gate's open rate, and each gate as one full-rate sink
weighted by its clock pin's capacitance (1.69 of a flop's). That takes the
leaves from 7,851 full-rate sinks to 2,490. The inverters above the leaves
(7.071 mW) must still reach every gate and ungated flop across the core, so
the estimate keeps them as they are. The pad buffers, idle gates, OCCs and
clock muxes (0.143 mW) and the combinational class stay too.

Result
------

The largest rows of the report (open is the share of edges on which the
registers are clocked):

.. code-block:: text

  unit              group                         clock            bits   open before mW after mW gates gate mW
  u_scoreboard      per-link counters             core_clk_gated   1280  0.007     6.643    0.046    64   0.235
  u_slot_table      groups of 8 bits or more      core_clk_gated    881  0.038     4.572    0.173    66   0.283
  u_scoreboard      list_link, 16 entries a gate  core_clk_gated    768  0.009     3.986    0.037     8   0.030
  u_cfg_regs        SPI writes into drain_q       core_clk_gated    640  0.000     3.322    0.000     1   0.004
  core              groups of 8 bits or more      core_clk_gated    411  0.015     2.133    0.032     8   0.033
  u_slot_table      small groups sharing a gate   core_clk_gated    323  0.027     1.676    0.046    34   0.133
  u_cfg_regs        groups of 8 bits or more      core_clk_gated    340  0.233     1.765    0.410    11   0.050
  u_scoreboard      packet buffer entries         core_clk_gated    256  0.018     1.329    0.025     4   0.015
  u_cone_expander   seen_map_1, 32 bits a gate    core_clk_gated    256  0.045     1.329    0.060     8   0.034
  u_cone_expander   seen_map_0, 32 bits a gate    core_clk_gated    256  0.047     1.329    0.062     8   0.034
  u_bitmap_engine   ungated                       core_clk_gated   1048  1.000     5.439    5.439     0   0.000
  all registers                                                    8148           40.745   10.768   253   1.024

=========================================  ===========  ========
part (mW)                                  release 2.1  estimate
=========================================  ===========  ========
flop clock pins                            40.745       10.768
flop data, reset and leakage               0.428        0.428
clock gates (253)                          0            1.024
clock tree leaves                          8.172        2.592
clock tree above the leaves                7.071        7.071
rest of the clock network                  0.143        0.143
combinational                              1.781        1.781
clock network class                        15.386       10.830
sequential class                           41.174       11.197
standard cells                             58.341       23.808
=========================================  ===========  ========

The estimate is 23.8 mW, 11.2 mW under the 35.0 mW bar. Of the 34.5 mW
saved, 30.0 mW comes from the flops' clock pins (6.6 mW from the per-link
counters, 7.8 mW from ``list_link``, the packet buffer and the seen maps,
3.7 mW from the SPI-written registers, 6.0 mW from the slot table and 5.9
mW from the other groups), and 5.6 mW from the tree's leaves, against 1.0
mW for the gates themselves. The largest load left is the bitmap pipeline, 1,048 bits
clocked on every edge (5.4 mW), then the tree above the leaves (7.1 mW).
If that upper tree shrank with its sinks, the estimate would be 19.0 mW.
Idle power, which gating leaves as it is, would be 9.0% of the estimate.

The plan's own figure of 31 to 33 mW gated only the registers with
enables and the per-link counters, and took no saving in the tree. The
probed registers (1,536 bits) and the leaves make the difference.

Power at placement and after the clock tree
-------------------------------------------

Release 3.0 is to be judged before a route is started, so ``make
stage-power POWER_STAGE=3_place`` (or ``4_cts``; ``make place-power`` and ``make
cts-power`` on the level's folder) writes a netlist from the stage's DEF,
runs the workload on it as the idle-power check does on the final netlist,
and reads the power in OpenROAD's timer with wires estimated from the
placement. It reports the clock network, sequential and combinational
classes, and the power of the clock gates (the register gates apart from the
idle and OCC gates), in both windows. It fails on a missing DEF, a bad
simulation status, a missing report or an unparsed line, as the idle-power
check does, and it was seen to fail on a missing DEF (``STAGE-POWER FAIL: no
build/padma_rrc64_power/3_place.def``) and on a simulation status of 1.

The first try at placement read 8.4 mW, with the sequential class at 6.2 mW.
The timer allows a pin at most one transition per slew time, and without a
tree the gated core clock drives 7,632 clock pins from its idle gate with a
slew of 91 ns rising and 66 ns falling, so its 240.5 transitions per us were
cut to 12.8. Before the clock stage, the script now gives every net that
reaches a register's or gate's clock pin a slew of 0.2 ns, which is the
order of a built tree's slew, and the clock pins keep their activity from
the dump.

It was tried on release 2.0's placement and clock tree, which release 2.1's
ECO left unchanged apart from its spare cells, and on release 2.1's routed
database with the same estimated wires:

==================  =========  ==========  =========  ===========
stage               clock      sequential  combina-   standard
                    network                tional     cells
==================  =========  ==========  =========  ===========
3_place (no tree)   4.076      41.797      1.855      47.728
4_cts               11.144     41.361      1.908      54.412
6_final, estimated  11.144     41.360      1.933      54.437
6_final, extracted  15.386     41.174      1.781      58.341
==================  =========  ==========  =========  ===========

(mW over the sustained window.) The flops read within 0.7 mW of the routed
figure at every stage. At placement the clock network holds only the idle
and OCC gates and their unbuffered nets. After the clock tree it holds the
tree, and the estimated wires leave it 4.2 mW (28%) below the extracted
figure of the same tree, so a figure after the clock tree should be read
with about 4 mW added for release 2.1's tree, and less for a smaller one.
The placement run takes about 8 minutes, most of it in the timer's reading
of the dump, and the others about 2.

Not checked
-----------

* The estimate rests on one workload's sustained window, in which eight
  links carry traffic. Every packet touches one link's counters, so the
  per-link gates together open about as often with more links in use, but
  a longer drain time keeps ``drain_timer`` loading on every tick while it
  runs.
* The OR of merged small groups is taken as the sum of their rates, the
  tree above the leaves is kept whole, and the combinational class is kept
  as it is, although the feedback muxes of gated registers go and the gate
  enables come. Hold buffers that the gated tree may need are not counted.
* Gates on the SPI clock were counted, although sclk has no edge in the
  window, so they change no figure here.
* Glitch power is left out, as sign-off leaves it out.
* The level's own placement and clock tree were not built yet, so ``make
  place-power`` and ``make cts-power`` have run on release 2.0's stages
  only.
