Run 027: power baseline of release 2.1
=======================================

The next release works on power on the 64-link chip, so this run measures
where release 2.1's power goes while the chip is busy. ``make
power-baseline`` runs sign-off's power check alone on release 2.1's routed
database (``signoff/padma_rrc64_slots_power.toml``, which includes the
level's configuration and sets ``[power]`` ``from_ns`` and ``to_ns`` to the
testbench's ``sustained_start_ns`` and ``sustained_end_ns`` figures) into
its own folder, ``build/signoff/padma_rrc64-slots.power``. The level's own
configuration keeps the whole workload, so no release figure changes. The
run was made in the work tree at commit 1676d91, on the database that run
024 signed off (the work tree's build, byte-identical to it).

Sign-off counted activity from 901,482 to 918,947 ns of the workload's
992,253 ns on the routed netlist without cell delays, so glitches are left
out, at the typical corner. The project's own idle-power check uses the
window 901,507.2 to 918,972.2 ns of its own run of the same workload.

By part
-------

=====================  ==============  ===============================
part                   sign-off (mW)   project's own sustained figure
=====================  ==============  ===============================
whole chip             99.964
internal               61.255
switching              38.696
leakage                0.013
clock network          15.151          15.4
sequential             41.421          22.9
combinational          1.815           1.82
SRAM macros            14.121          14.1
pads                   27.456          31.3
standard cells         58.387          40.108
=====================  ==============  ===============================

The standard cells are the clock network, sequential and combinational
parts. The project's own figure (``make slots-idle-power``, run 024) is
40.108 mW, 18.3 mW below sign-off's 58.387 mW over nearly the same window.
Almost all of the difference lies in the flip-flops. An idle scan flop of
the scoreboard (``drain_timer[5]`` of link 25, clock at 240.5 transitions
per us, data still) reads 5.19 uW of internal power in sign-off and 2.57 uW
in the project's check. The same script, netlist, parasitics and dump read
5.19 uW in OpenROAD's timer (``openroad``) and 2.57 uW in the layout tool,
so the layout tool's power report counts half of a flip-flop's clock-pin
internal power. With OpenROAD's timer the project's check gives 58.38 mW
sustained and 2.135 mW idle, a ratio of 3.66% against the 3.82% of run 024
and the 15% limit. The release figures stay as run 024 gave them, and the
project's idle-power check is listed to move to OpenROAD's timer.

By unit
-------

The standard-cell power of ``power/instances.tsv`` by unit. Cells without a
unit in their name (repair buffers and the synthesized logic) count to the
unit of the first named cell that their output reaches. The clock network
is the set of cells that sign-off's power run puts in its clock group, 1,899
of them, the root buffers and balance buffers at the pads included.

=============================  ======  =======  ======
unit                           cells   mW       share
=============================  ======  =======  ======
clock network                  1,899   15.151   25.9%
scoreboard                     16,780  13.779   23.6%
bitmap engine                  4,028   7.144    12.2%
slot table                     10,246  6.286    10.8%
configuration registers        6,136   6.256    10.7%
region lookup                  2,565   3.717    6.4%
cone expander                  4,151   3.368    5.8%
object FIFO                    1,224   1.046    1.8%
packet FIFO                    871     0.814    1.4%
spare cells                    688     0.197    0.3%
object receiver                174     0.167    0.3%
request transmitter            257     0.159    0.3%
not attributed                 835     0.153    0.3%
OCCs, reset synchronizers,     185     0.147    0.3%
idle gates
=============================  ======  =======  ======

The SPI slave reads nothing here, because no frame runs in the sustained
window. The reset trees, fill, taps and antenna cells read nothing either.
The clock network takes 15.2% of the chip's power, and with the flip-flops'
clock pins most of the standard cells' power goes into clocking.

Registers by load enable
------------------------

``make load-enables`` groups release 2.1's 8,148 register bits by load
enable and counts how often each group loads in the same sustained window.
Synthesis writes every held register as a feedback mux, so the enables come
from Yosys's reading of the flat RTL, where a register's enable is the
condition in front of it (a synchronous reset counts as part of it).
Registers that share a clock, edge, enable net and polarity form one group.
The release 2.1 testbench runs its workload on that flat RTL with the kit's
SRAM models, and the script reads each enable before every active edge of
the group's own clock in the window (2,101 core edges, all of them open at
the idle gate, 700 object edges, 842 of the gated request clock's 1,400).

====  =====  =========  ======================  ==========================================================
rank  regs   load rate  clock                   enable and registers
====  =====  =========  ======================  ==========================================================
1     3,724  1.000      gated core clock        none: scoreboard buffers and link counters, bitmap pipeline
2     94     1.000      object clock            none: object FIFO pointers and synchronizers
3     88     1.000      free core clock         none: FIFO synchronizers, configuration request
4     40     1.000      gated request clock     none: request transmitter
5     64     0.600      gated core clock        lookup or counter clear: ``lookup_count``, ``lookup_last``
6     64     0.599      gated core clock        update or counter clear: ``update_count``, ``update_last``
7     48     0.732      gated request clock     ``data_at_pins``: packet FIFO's read buffer
8     26     1.000      request clock           none: throttle and pointer synchronizers
9     17     1.000      object clock, falling   none: object receiver's falling-edge half
10    20     0.732      gated request clock     packet FIFO read pointer
11    96     0.083      gated core clock        ``data_at_pins``: object FIFO's read buffer
12    16     0.367      gated core clock        packet write data
13    70     0.074      gated core clock        ``take_accept``: scoreboard take link, priority mask
====  =====  =========  ======================  ==========================================================

Of 493 groups, 482 hold the 4,125 registers that have an enable, and these
load on 5.6% of their clock's edges on average. The other 4,023 registers,
in 11 groups, load on every edge; 3,724 of them are the scoreboard's
buffers and per-link counters and the bitmap pipeline, which update by
arithmetic every cycle (``owed <= owed + leave - expire``) and have no
enable that Yosys can see. Over all registers the mean is 0.52 loads per
edge, while every flip-flop's clock pin toggles on every edge of the gated
core clock in this window. ``build/load_enables/load_enables.rpt`` lists
all 493 groups. The SPI groups show no load, because sclk has no edge in
the window.

Failing input
-------------

``scripts/power_baseline.py`` fails on a folder whose power check did not
run (``POWER-BASELINE FAIL: .../report.json: the power check did not
pass``), on a missing table or clock list, and when the instance table does
not add up to the figures within 1%.

Not done
--------

* Glitch power is left out, as sign-off leaves it out.
* The project's idle-power check still runs in the layout tool and so
  understates the flip-flops' internal power. Its figures are not changed
  in this run.
