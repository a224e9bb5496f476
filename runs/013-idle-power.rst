Run 013: idle power on the routed netlist
=========================================

The idle gates behind the two OCCs (``u_core.u_idle_gate_core``,
``u_core.u_idle_gate_req``) are there so that the standard cells draw at most
15% of their sustained-workload power while the chip waits between fills.
Sign-off measures only the total power of the workload, so ``make
idle-power`` measures the two windows on their own.

Method
------

The chip testbench's workload run is simulated on the final netlist
(``6_final.v``) with the kit's cell and SRAM models in four states and zero
delay. ``tests/idle_power_tb.sv`` instantiates the testbench and starts a VCD
dump of the chip with the workload's fourth phase, the sustained one.
``scripts/idle_power.py`` takes the two windows from the testbench's FIGURE
lines, cuts one dump per window (every value at the window's start, then the
changes inside it), and has the router's timer (``scripts/idle_power.tcl``)
read each with ``read_vcd``. Power is taken at the typical corner
(``typ_1p20V_25C``) with the final SPEF and propagated clocks, summed over the
kit's logic cells only, so the SRAM macros and the pad ring are left out.
The check fails unless the simulation exits cleanly with ``BENCH PASS`` and
all five FIGURE lines, the timer run completes, at least 90% of the cells'
signal pins take their activity from the dump in each window, and the idle
figure is at most 15% of the sustained one.

The measured build is the final netlist written to ``build/padma_rrc`` at
06:38 (``6_final.v`` sha256 ``821d01a12f0c``, ``6_final.spef``
``9677112e9bd3``, slow-corner setup slack +0.210 ns, hold +0.051 ns), copied
to a scratch folder so that later builds could not change it mid-run. It is
not one of the builds recorded in ``runs.csv``.

Results
-------

====================  ====================  =========  =========  =======  =========
Window                Span (ns)             Internal   Switching  Leakage  Total
====================  ====================  =========  =========  =======  =========
sustained (17.5 us)   830349.8 to 847814.8  24.620 mW  15.465 mW  0.010    40.095 mW
idle (6.0 us)         887171.0 to 893171.0  0.761 mW   0.786 mW   0.010    1.557 mW
====================  ====================  =========  =========  =======  =========

The idle figure is 3.9% of the sustained one, against the 15% limit::

  FIGURE sustained_cell_power_mw 40.0953
  FIGURE idle_cell_power_mw 1.5565
  FIGURE idle_power_ratio 0.0388
  FIGURE idle_power_annotated_share 0.9993
  IDLE-POWER PASS

The gated clocks show the gates at work. ``core_clk_gated`` runs at the full
240.5 transitions per us through the sustained window and ``req_clk_gated``
at 96.0 of 160.3, and both are still in the idle window. Of the 1.56 mW that
remains, 0.96 mW is in clock trees (``obj_clk``, which is never gated, the
always-on branches up to the idle gates, and ``scan_clk``, which the
testbench keeps running), 0.20 mW in the object FIFO and 0.16 mW in the
packet FIFO.

Of the 170558 signal pins, 170444 are annotated from the dump. The other 114
sit at the roots of the clock trees, ahead of the idle gates, on 67 cells
(the OCC flops and gates, the clock muxes and the first tree stages). The
timer gives them the SDC clock's rate whatever the dump says, and they draw
0.15 mW in both windows. Of those clocks only ``sclk`` is quiet while idle,
and its 3 cells draw 3.7 uW, so the idle figure is high by that much at most.

The whole target took 2 min 42 s on 3 threads: 13 s of simulation (920 us of
simulated time, a 386 MB dump), 98 s to cut the windows and 50 s in the timer.

Each check against a bad input
------------------------------

Every bad input was a scratch copy. The real design passes.

=================================================  ==============================================================================
Bad input                                          What the check printed
=================================================  ==============================================================================
both idle gates' ``GATE`` tied to ``1'b1`` in a    idle 35.398 mW, sustained 40.298 mW,
copy of ``6_final.v``                              ``IDLE-POWER FAIL: idle power is 87.8% of sustained power, above 15%``
a copy of the dump with the cells' scopes          ``only 0.0% of the pins have activity from the dump`` in both windows, and a
removed, so only the chip's ports are dumped       ratio of 95.8%, because the timer then spreads the port activity over every
                                                   clock tree whether its gate is open or not
a scope that is not in the dump                    ``the power run exited with 1`` (the timer stops on the missing scope)
a log without ``BENCH PASS`` or FIGURE lines       ``the workload did not pass ... so its activity is not the design's``
=================================================  ==============================================================================

The second case shows why the annotation share is checked. With the clock
trees unannotated, the idle window is charged for clocks that the gates have
stopped, and the sustained figure drops to 19.9 mW because most data pins
get only the timer's estimate.

Not checked
-----------

The simulation has no delays, so glitches are not counted, as in sign-off.
Only the typical corner and the flow's own extraction were used. The
testbench keeps ``scan_clk`` and ``obj_clk`` running while idle, and their
trees are counted in the idle figure. The dump starts when the testbench's
``load_id`` and ``phase_index`` reach the workload's sustained phase, so a
reordering of the workload needs ``tests/idle_power_tb.sv`` to follow it.
``make idle-power`` was run on the scratch copy (``POWER_FINAL``), not on
``build/padma_rrc`` itself, which holds the same files.
