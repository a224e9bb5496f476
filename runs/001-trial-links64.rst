Run 001: first placement at LINKS = 64
=====================================

The whole RTL was synthesized at LINKS = 64 and taken through floorplan, scan
flop swap, power grid and timing-driven placement at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty. The
constraints were a placeholder in func mode, because the project's own
``constraints/func.sdc`` did not exist yet. Clocks are ideal at this stage.

Results
-------

=====================  ==========
Figure                 Value
=====================  ==========
placed cells           47,665
flops                  7,896
cell area              0.843 mm2
utilization            26.1% of the core outside the macros
WNS / TNS (all)        -2.013 / -2.013 ns
worst core_clk slack   +0.821 ns
hold (ideal clocks)    -0.603 ns
=====================  ==========

The only failing endpoint is the forwarded clock ``req_clk_out``, which the
placeholder constrains as plain data against req_clk::

  req_clk_out (output)                   10.10   12.11   -2.01 (VIOLATED)

That path is an artefact of the placeholder and will be judged again with
the project's constraints, where req_clk_out is a generated clock.

The six scan chains were stitched by location after global placement
(1853, 1853, 1853, 1851 flops in the core domain, 133 on req_clk and 207 on
obj_clk and sclk). The floorplan check passed. Against a small DEF with the
packet FIFO turned by 90 degrees
(``tests/cases/floorplan_rotated_macro.def``) it failed as it should::

  FAIL: macro u_core.u_pkt_fifo_ram is placed E, only R0 or MX keep its supply pins across the Metal5 straps

Decision
--------

The count is 54% above the planned 31,000, so LINKS was tried at its lower
bound next (run 002).
