Run 002: LINKS = 48
===================

Same flow and placeholder constraints as run 001, with LINKS = 48.

===================  ===========  ===========
Figure               LINKS = 64   LINKS = 48
===================  ===========  ===========
synthesized cells    41,397       38,165
placed cells         47,665       44,174
flops                7,896        7,418
cell area (mm2)      0.843        0.786
core_clk WNS (ns)    +0.821       +0.821
===================  ===========  ===========

Each link costs about 220 placed cells, so no legal value reaches 31,000, and
48 comes nearest. Placement adds about 6,000 cells to the netlist: 1,759 tie
cells for flops without a reset, about 4,600 buffers and a share of the
8,000 inverters.

The worst core_clk endpoints at placement, with ideal clocks:

=====================================================  ============  ==========
Endpoint                                               arrival (ns)  slack (ns)
=====================================================  ============  ==========
``u_bitmap_engine.bank[*].read_data_q``                6.91          +0.82
``u_slot_table.candidate``                             6.75          +0.98
``u_cfg_regs.update_count``                            6.63          +1.08
``u_bitmap_engine.bank[*].merge_from_last``            6.44          +1.13
``u_cfg_regs.spi_read_data``                           6.52          +1.14
``u_slot_table.distance``                              6.50          +1.21
``u_scoreboard.throttle_core``                         6.35          +1.34
=====================================================  ============  ==========

The bitmap banks' clock-to-output at the slow corner is 6.91 ns here with
5% derate, against the 6.56 ns of the plan, so the read registers must stay
at the pins. The SRAM outputs also break their capacitance limit until
repair buffers them.

Not run: the clock tree, routing, and timing with the project's constraints.
Hold is not meaningful before the tree.

Equivalence
-----------

The placed netlist was checked against the RTL with scan held off. The first
job failed on 7,236 points because the pads are boxes to the checker, so the
constant on ``scan_en`` never reached the scan flops. With every ``SCE`` pin
tied low in the netlist copy, 42 points still differ, the first at the packet
FIFO's ``B_CLK`` (req_clk through its OCC and idle gate)::

  Found difference for PO: u_core.u_pkt_fifo.u_memory.u_macro.B_CLK (index 0)
  Verdict: NOT-EQUIVALENT (exit 1)

This is not diagnosed yet. The reference also lists ``drain_q[63:48]`` as
undriven at LINKS = 48, which the job does not yet treat as don't care.
