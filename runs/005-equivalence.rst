Run 005: placed netlist equal to the RTL
========================================

The equivalence job compares ``3_place.v`` (scan stitched, ``scan_en`` held
at 0, scan outputs removed) with a reference written from the RTL. It had
failed on 42 points, the first at the packet FIFO's ``B_CLK``.

Cause and fix
-------------

Three faults lay in the job and the flow, none in the RTL:

1. The reference holds x where the RTL leaves values open: ``drain_q`` of
   links 48 to 63 in cfg_regs is undriven at LINKS = 48, and the object and
   packet FIFOs read past the end of their small buffers
   (``obj_fifo.sv:280``, ``pkt_fifo.sv:301``). With x free the netlist had to
   match every value, and the cone expander's word failed. The job now lets
   an x take any value.
2. The netlist copy tied every ``SCE`` pin low, the two idle gates' test
   enables included, which carry test_mode in the RTL. That was the
   ``B_CLK`` difference (``u_core.u_idle_gate_core.u_cell:input``). Only
   the scan flops' enables are tied now.
3. With both mended the job ended with no answer (exit 2): it found no
   relation between the registers after eight minutes. Placement's timing repair had rebuilt 297 cones and swapped pins, so the
   synthesis stages no longer guided the search. Repair now keeps logic and
   pin order.

=====================  =================  ===============
Figure                 Before             After
=====================  =================  ===============
verdict                NOT-EQUIVALENT     EQUIVALENT (0)
points that differ     42                 0
wall time              49 s               12 s
placed cells           44,046             44,261
worst setup slack      +0.495 ns          +0.723 ns
=====================  =================  ===============

The after column also has the tie change of run 006.

The pass assumes ``scan_en`` at 0, x of the reference as don't care, and no
pulse rule, so glitches and crossings are not judged here. The RTL in this
run had LINKS = 48 as its default parameter, with no override from the
build.
