=======================
Padma-RRC OCC test mode
=======================

The chip has six scan chains and two on-chip clock controllers, one for
``core_clk`` and one for ``req_clk``. In the test modes a tester shifts the
chains on ``scan_clk`` and lets each controller give its domain one launch and
one capture pulse at the functional rate. The ``obj_clk`` and ``sclk`` domains
capture on ``scan_clk``.


Set-up
======

* ``test_mode`` high for the whole test, ``rst_n`` high.
* ``core_clk`` and ``req_clk`` running at their functional rates (120.24 MHz
  and 80.16 MHz). They need no relation to ``scan_clk`` or to each other.
* ``scan_clk`` at up to 25 MHz, low between pulses.
* ``obj_clk`` and ``sclk`` are not used: their domains take ``scan_clk``.

======  ================  ============  =============
chain   domain            scan in       scan out
======  ================  ============  =============
0 to 3  core_clk          scan_in[3:0]  scan_out[3:0]
4       req_clk           scan_in[4]    scan_out[4]
5       obj_clk and sclk  scan_in[5]    scan_out[5]
======  ================  ============  =============

The chain lengths and flop order are in the scan report of the build. The
flops of the two controllers are not on any chain, so a pattern never sets
their state.


Shift
=====

With ``scan_en`` high every register of the chip is clocked by ``scan_clk``:
both controllers pass it through and the two slow domains take it by their
clock muxes. The tester applies ``scan_in`` and ``scan_en`` up to 10 ns after a
rising edge of ``scan_clk`` and samples ``scan_out`` 10 ns before the next
rising edge. No functional pulse reaches any register while ``scan_en`` is
high.


Capture
=======

#. After the last shift pulse, with ``scan_clk`` low, lower ``scan_en``. Each
   controller's mux switches from ``scan_clk`` to its functional clock only
   while both are low.
#. Each controller synchronizes the falling ``scan_en`` with two flops on its
   own functional clock and then lets exactly two functional cycles through:
   the launch and the capture pulse. It then stays closed.
#. Wait at least 200 ns, which covers both controllers with margin (the
   request side needs about four ``req_clk`` cycles, 50 ns).
#. Give one ``scan_clk`` pulse if the pattern captures in the ``obj_clk`` and
   ``sclk`` domains.
#. With ``scan_clk`` low, raise ``scan_en`` and shift the response out while
   the next pattern shifts in.

Each capture request, a fall of ``scan_en``, yields exactly two pulses per
controller. A second pair needs ``scan_en`` to rise and fall again. Paths
between domains are asynchronous in every mode, and the pattern generator
masks the flops that capture from another domain, including the first stage
of every synchronizer.


Checks
======

A short simulation of the controllers checks that each gives exactly two
functional-rate pulses per capture request over several requests, none while
``scan_en`` is high, and an unbroken clock with ``test_mode`` low, including
through periods in which the idle gate is closed. The scan shift simulation
shifts a pattern through every chain and compares it at ``scan_out``.
