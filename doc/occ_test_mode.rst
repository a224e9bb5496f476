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

* ``test_mode`` high for the whole test, ``rst_n`` high. With ``test_mode``
  high the ``CTRL`` soft-reset bits, which sit on a chain, are kept off the
  domain resets.
* ``core_clk`` and ``req_clk`` running at their functional rates (120.24 MHz
  and 80.16 MHz). They need no relation to ``scan_clk`` or to each other.
* ``scan_clk`` at up to 25 MHz, low between pulses.
* ``spi_cs_n`` held low while shifting. With it high, the SPI frame flops on
  chain 5 are held in reset and the chain breaks there.
* ``obj_clk`` and ``sclk`` are not used: their domains take ``scan_clk``.

The chain lengths below are taken from the placed netlists of the release
runs, run 018 for releases 1.0 and 1.1 (``LINKS`` = 48) and run 021 for
release 2.0 (``LINKS`` = 64, with the 37 spare flops on the core chains).
They change with every netlist, and the scan shift simulation reads them from
the netlist it checks. Shift cycles equal the flop count on every chain but
chain 5.

=======  ================  ============  =============  ==============  ==============
chain    domain            scan in       scan out       flops, 1.x      flops, 2.0
=======  ================  ============  =============  ==============  ==============
0        core_clk          scan_in[0]    scan_out[0]    1774            1908
1        core_clk          scan_in[1]    scan_out[1]    1774            1908
2        core_clk          scan_in[2]    scan_out[2]    1774            1908
3        core_clk          scan_in[3]    scan_out[3]    1774            1906
4        req_clk           scan_in[4]    scan_out[4]    133             133
5        obj_clk and sclk  scan_in[5]    scan_out[5]    240 (239        240 (239
                                                        cycles)         cycles)
=======  ================  ============  =============  ==============  ==============

The falling-edge flops of each domain lead its chain. Chain 5 is the only
chain that has any, and a bit passes from its last falling-edge flop to the
first rising-edge flop within one ``scan_clk`` cycle, so it loads in one cycle
fewer than it has flops. The flops of the two controllers and of every
synchronizer are not on any chain, so a pattern never sets their state.


Pins in each mode
=================

============  =========  =========  ===========  ==========================  ===========
mode          test_mode  scan_en    rst_n        core_clk, req_clk           scan_clk
============  =========  =========  ===========  ==========================  ===========
func          low        low        as needed    running                     low
shift         high       high       high         running                     pulses
capture       high       low        high         running                     low, one
                                                                             pulse after
                                                                             the wait
============  =========  =========  ===========  ==========================  ===========

``spi_cs_n`` is held low in shift, and ``obj_clk`` and ``sclk`` may stay low in
both test modes.


Tester timing
=============

All times are at the pins, counted from the rising edge of ``scan_clk``
(40 ns period).

==========================================================  ===============  =========================================
ports                                                       modes            timing
==========================================================  ===============  =========================================
``scan_in``, ``obj_valid``, ``obj_data``, ``spi_cs_n``,     shift, capture   driven 5 to 15 ns after the rising edge
``spi_mosi``
``scan_out``, ``spi_miso``                                  shift, capture   strobed 10 ns before the next rising edge
``req_data``, ``req_valid``, ``req_throttle``,              shift            strobed 10 ns before the next rising edge
``req_clk_out``
``scan_en``                                                 shift, capture   changed only while ``scan_clk`` is low
``test_mode``, ``rst_n``                                    shift, capture   held high
==========================================================  ===============  =========================================

``scan_en`` is not a timed input. The constraints hold it by case analysis in
every mode. Each controller's scan branch takes its select from the latch of
its clock gate, which is open while ``scan_clk`` is low, so a change of
``scan_en`` while ``scan_clk`` is high could clip a pulse. Before the capture
pulses, ``scan_en`` has settled by way of the controller's two-flop
synchronizer.


Shift
=====

With ``scan_en`` high every register of the chip is clocked by ``scan_clk``:
both controllers pass it through and the two slow domains take it by their
clock muxes. Raising ``scan_en`` clears each controller's functional select
at once, and because the scan branch's latch is already open, the first
``scan_clk`` pulse after the rise is a shift pulse. No functional pulse
reaches any register while ``scan_en`` is high. The tester gives each chain
the shift cycles of the table above.


Capture
=======

#. After the last shift pulse, with ``scan_clk`` low, lower ``scan_en``. The
   scan branch of each controller closes, and its functional select returns
   on the second falling edge of the functional clock.
#. Each controller synchronizes the falling ``scan_en`` with two flops on its
   own functional clock, waits for the functional select, and then lets
   exactly two functional cycles through: the launch and the capture pulse.
   It then stays closed.
#. Wait at least 250 ns. The request side needs about six ``req_clk``
   cycles (75 ns) for the synchronizer, the select's return and its two
   pulses, and the OCC simulation waits 250 to 350 ns, so shorter waits are
   not covered.
#. Give one ``scan_clk`` pulse if the pattern captures in the ``obj_clk`` and
   ``sclk`` domains.
#. With ``scan_clk`` low, raise ``scan_en`` and shift the response out while
   the next pattern shifts in.

Each capture request, a fall of ``scan_en``, yields exactly two pulses per
controller. A second pair needs ``scan_en`` to rise and fall again. Paths
between domains are asynchronous in every mode, and the pattern generator
masks the flops that capture from another domain.


Checks
======

The OCC simulation (``make occ-sim``, testbench ``tests/occ_tb.sv`` on the
chip RTL with the kit's cell models) checks that each controller gives
exactly two functional-rate pulses in consecutive cycles for each of eight
capture requests, each at another phase of the functional clocks and one
after a 3 us wait, that exactly the given ``scan_clk`` pulses pass in shift
and no functional pulse, and that the clock is unbroken with ``test_mode``
low, including through periods in which the idle gate is closed. It runs at
the functional clock rates and a 25 MHz ``scan_clk``, with ``scan_en``
changed only while ``scan_clk`` is low. The scan shift simulation (``make scan-sim``) takes the chain lengths
from the placed netlist, shifts a pattern through every chain with
``spi_cs_n`` low and compares it at ``scan_out``.
