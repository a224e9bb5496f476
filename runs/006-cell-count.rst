Run 006: where the placed cells go
==================================

At LINKS = 48 the placed design has about 44,000 standard cells against the
plan's 31,000. Synthesis gives 38,022 of them, and placement adds ties and
buffers. Two runs from the same inputs give the same netlist byte for byte,
at four or eight threads, so the earlier spread of about 2,000 cells between
runs came from changed inputs (the first real SDC, RTL edits), not from the
flow.

Synthesis
---------

A build with the hierarchy kept gives the share of each module:

===============  ======  =====  ==========  ======
Module           Cells   Flops  Inverters   a22oi
===============  ======  =====  ==========  ======
scoreboard       13,445  2,313  2,601       1,843
slot_table        8,944  1,072  1,430       1,046
cfg_regs          5,200  1,041  1,041       1,086
cone_expander     3,812    640    431         477
bitmap_engine     2,515  1,122    443         289
region_lookup     1,954    567    135          94
pkt_fifo            730    143    136         100
obj_fifo            714    170    150         127
spi_slave           385     89     48          64
===============  ======  =====  ==========  ======

The inverters are logic of the RTL. About 2,000 follow an a22oi into a flop,
which is the hold path of a register with an enable (the kit has no flop
with an enable pin), and about 1,800 invert a flop's output for its readers.
None comes from stored complements: the same-polarity rule gives a netlist
identical to the one without it. Dropping the kept-register policy gives
more cells (38,498), and skipping the four-state rule gives the same count,
so no synthesis setting moves the figure.

2,599 flops have no reset: bitmap_engine 1,056, scoreboard 1,096,
region_lookup 207, obj_fifo 96, obj_receiver 64 and pkt_fifo 64. Every flop
of the kit has a reset pin, so each of them needs a tie-high.

Placement
---------

The 1,759 tie cells were not for those flops. Repair gave one tie to each
constant SRAM pin (1,536 test and bit-mask pins, 220 data and delay pins)
and six to the clock gates' test enables. The flops without a reset kept
one tie-high fanned out through 517 buffers. The flow now gives every tied
pin its own tie before global placement and lets repair merge neighbours.

Most other buffers keep the fanout limit of 8: the scan enable tree (1,258),
the reset synchronizers' outputs (903) and enables of wide registers.

=======================  ===============  ===============
Figure                   Before           After
=======================  ===============  ===============
standard cells           44,046           44,261
flops                    7,408            7,408
inverters                7,553            7,384
buffers                  4,530            4,320
tie cells                1,759            2,211
worst setup slack        +0.495 ns        +0.723 ns
=======================  ===============  ===============

The count rose by 215 because timing repair now keeps the synthesized logic
for the equivalence check (run 005), which costs 328 cells. The remaining
gap to the plan lies in the RTL, most of it in the scoreboard and the slot
table.

The per-pin ties were taken out again after this run. With them, the clock
tree step stopped on scan_clk ("the tree does not reach its root", CTS-0900),
while the same placement without them built every tree (run 012). The flops
without a reset are back on one tie-high with its buffer tree.
