Run 012: object clock balance and placement density
===================================================

The layout that run 011's flow builds from the present netlist failed the
clock report on obj_clk and ended global routing with 4084 tracks on 1761
gcell edges over the reserved capacity. This run balances the object clock's
two edges after the tree, places at a density of 0.6 and keeps global
placement out of a band behind the lower bitmap row. It was taken to GDS, and
the clock report passes.

Object clock
------------

At the slow corner the object receiver's rising-edge registers were clocked
at 1.72 to 1.77 ns, the object FIFO's write clock at 1.663 ns, and the 17
falling-edge registers (``rise_half``, ``rise_valid``) at 2.24 to 2.265 ns::

  FAIL: func slow obj_clk on obj_clk: skew 0.602 ns

The falling-edge registers sit behind the clock inverter that synthesis put
in for them, on one of the four branches below ``clkbuf_2_0_0__00515_``. The
IO cell of the obj_clk pad passes the falling edge much later than the rising
edge (0.998 against 0.175 ns at its output, with the board's 0.5 ns edge), so
by the clock mux the two edges are 0.88 ns apart. The tree builder balances
the rising edge at every clock pin and took back only about 0.36 ns of that
on the inverter's branch. The inverters of the tree pass both edges alike
and add little to the gap.

After the tree, cts.tcl now walks the obj_clk tree from the pad through its
inverters, buffers and the mux, finds the topmost net whose loads split into
an early and a late group more than 0.1 ns apart, and puts a buffer in front
of the early loads (``insert_buffer -load_pins``). It repeats until no such
split is left and then holds the buffers with dont_touch. Here two buffers
went in front of the three early branches, at gaps of 0.501 and 0.128 ns,
before the early macro pins get their own delay.

Congestion
----------

Every edge over the reserve was vertical (Metal2 3320, Metal4 762 tracks), in
three columns beside the lower row from y = 1150 to 1375 um: the gap between
banks 2 and 3, the gap between bank 3 and the packet FIFO, and the strip east
of the packet FIFO. The nets there join the channel to bank logic that had
been placed behind the lower row, such as ``bank[3].return_data`` and
``merge_address``. At a density of 0.45, 15,500 of 45,650 cells lay below the
lower row, while the rows above it (1.4 mm2) could hold the placed logic
(0.8 mm2) at 0.6.

Each setting was judged at global route on its own placement and tree:

==============================================  ===========  ==========
placement                                       over tracks  edges
==============================================  ===========  ==========
density 0.45 (run 011)                          4084         1761
density 0.6                                     906          451
0.6, soft blockages in the two inner gaps       2179         711
0.7, soft blockages in the two inner gaps       2315         997
0.6, soft blockage 120 um behind the lower row  263          203
==============================================  ===========  ==========

Blocking the gaps made it worse, because it removed the logic cells that had
bridged the channel and the cells behind the row. At 0.7 the bank logic
packed tightly against the back of bank 3. The last setting is kept: the
blockage is made in place.tcl from the mirrored macros and removed after
global placement, because the tree builder stops with CTS-0900 (scan_clk's
tree does not reach its root) while a soft blockage is in the database.
Below the lower row there are now 8,300 cells (18%). The picture of the
routed layout (``make build/padma_rrc/5_route.png``) shows the logic gathered
round the macros, the empty band behind the lower row, and two clusters below
it, at the west end and under the packet FIFO.

Results
-------

Timing is on extracted wires, worst over the slow and fast corners.

=========================  ==================  ==================
figure                     before    run 012
=========================  ==================  ==================
setup, tree (estimated)    +0.116              +0.012
setup, final               +0.210              +0.308
hold, final                +0.051              +0.051
over the reserve           4084 tracks         263 tracks
edges over the reserve     1761                203
over the real tracks       0                   0
router violations          0                   0
antenna violations         0                   0
design area                1774272 um2         1764313 um2
=========================  ==================  ==================

Clock report on the final database (func mode, derates included):

==========  ======  ====================  ==========  ====================  ==========
domain      corner  before, insertion     skew        run 012, insertion    skew
==========  ======  ====================  ==========  ====================  ==========
core_clk    slow    2.721 to 2.983 ns     0.263 ns    2.494 to 2.772 ns     0.278 ns
req_clk     slow    1.629 to 1.728 ns     0.099 ns    1.776 to 1.931 ns     0.155 ns
obj_clk     slow    1.663 to 2.265 ns     0.602 ns    1.895 to 2.125 ns     0.229 ns
obj_clk     fast    0.749 to 1.220 ns     0.472 ns    0.828 to 1.151 ns     0.323 ns
sclk        slow    1.045 to 1.051 ns     0.006 ns    1.024 to 1.029 ns     0.005 ns
==========  ======  ====================  ==========  ====================  ==========

In shift and capture the obj_clk domain went from 0.531 to 0.215 ns at the
slow corner::

  PASS: insertion within 3.5 ns on core_clk and req_clk, skew within 0.6 ns in every domain

Open
----

The remaining 263 tracks sit where the two inner gaps meet the channel. The
four banks' logic still does not fit into the channel (0.109 mm2 of cells in
its 0.208 mm2 of rows), and some of bank 3's registers now sit just beyond the
blockage. Clearing them needs more room by the channel, a taller channel or
wider gaps, which the floorplan of the specification fixes at 150 um and
60 um. Detailed routing was started with this overflow, all within the real
tracks, and ended clean. The route stage took 73 s, as before.

The obj_clk mux was placed in the middle of the core (1091, 2015), about
1 mm from its pad, so the whole object tree runs out and back. That costs
insertion but no skew, and was left as it is. Setup at the tree stage is now
thin (+0.012 ns) and recovers once routed.

Not checked: sign-off, KLayout DRC and LVS, IR drop and the equivalence of
the routed netlist were not run on this layout.
