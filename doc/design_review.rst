=====================
Padma-RRC plan review
=====================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Rows R1 to
R11 are the faults of the first review, rows S1 to S6 the cases of a second
review, rows C1 to C6 shortfalls of the run 016 layout against the
specification and a production hand-off, rows D1 to D3 the faults found
in the plan of the 64-link derivative, release 2.0, rows E1 and E2 those
found in the plan of release 2.1's metal-only ECO, and rows F1 to F4 those
found in the plan of release 2.2's corrected front-end fill. Rows G1 to G7
are the cases and proofs added for the five surviving mutants, the throttle
comparison, the tree builder's stop and the power baseline ahead of release
1.2, rows P1 to P5 the faults found in the plan of release 3.0's clock
gating, and row L1 a fault of the pad ring of releases 1.3, 2.3 and 3.1 that
sign-off does not count. Every row has been taken
into the design plan, and the last column
names what covers it: a run of the chip testbench by its ``test=`` argument,
an assertion in the RTL by its label, one of the project's checks by its make
target, or a sign-off item.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The scan of a closed slot cleared its rows, so every packet read the row
       again and went out with an empty mask.
     - high
     - The scan only sets pending bits. The packet read clears its row two
       cycles later, and the slot is freed when no link is pending.
     - run ``test=credit``, in which a link waits for credit while its slot
       retires. Every run compares each mask with the model, runs
       ``test=random`` with seeds 1 and 2 included
   * - R2
     - ``spi_cs_n`` reset the SPI toggles, so every frame end looked like a
       write of 0 to address 0, and the first frame after ``rst_n`` lost bits
       in an sclk synchronizer.
     - high
     - ``spi_cs_n`` resets only the bit counter and shift register. Toggles
       and held words take ``rst_n`` alone, and no release waits for
       ``sclk``.
     - run ``test=spi``: back-to-back write and read-back frames, frames cut
       in the command, address and data, and twenty frames with a soft-reset
       bit set that must survive them. Every run starts with a read 1 us
       after ``rst_n``, and run ``test=reset_pin`` repeats it after a reset in
       mid-traffic
   * - R3
     - The idle gate stopped credit return and the throttle flop, so a link
       out of credit kept ``req_throttle`` high for good.
     - high
     - The core gate stays open while any credit is short or a drain runs.
       The throttle flop sits on the always-on ``req_clk`` branch.
     - run ``test=credit``: throttle falls one drain time after the packet
       left, with no other traffic. Run ``test=workload``: throttle stays low
       through the idle-power stretch after the refill
   * - R4
     - Bank-pair regions read back to back, or a scoreboard access, pushed a
       bitmap write 9 or more cycles after its map read.
     - high
     - Bank-pair map in flops and a walker bubble before the map read. The
       scoreboard uses free port cycles or a bubble that it asks for, and
       nothing after the walk stalls.
     - assertions ``update_latency_lane0``, ``update_latency_lane1`` and
       ``bubble_after_pair`` (region_lookup), ``pair_followed_by_bubble``
       (cone_expander) and ``update_written_two_cycles_after_read``
       (bitmap_engine), in run ``test=bank_pair``: only bank-pair regions and
       a hold time of 2, so slots retire all the time
   * - R5
     - Counting writes between the first and last lookup gave 1.98 updates
       per cycle, and headers could cost walk cycles.
     - medium
     - Writes are counted from the first to the last write. The expander
       prefetches, so a header after an object of four or more positions
       and its match cost no walk cycle.
     - run ``test=workload`` prints the four ``FIGURE`` lines with their
       windows
   * - R6
     - One cell served as OCC pulse gate and idle gate, so capture got about
       120 pulses per microsecond and idling broke the func clock.
     - high
     - OCC pulse gate, then glitch-free mux, then a separate idle gate forced
       open by ``test_mode``. OCC flops are not scanned.
     - ``make occ-sim``: two pulses per capture request, none in shift,
       unbroken in func through idle periods
   * - R7
     - A core reset after two words of a packet left the transmitter's count
       at 2, so every later packet straddled two frames.
     - high
     - The write pointer is published after word 3. The transmitter's word
       count resets with the read side.
     - runs ``test=reset_core`` and ``test=reset_req``: each reset alone in
       mid-packet, every later packet checked with its CRC
   * - R8
     - An overflow that dropped a header filed its objects under the previous
       crossing.
     - high
     - After a drop or a FIFO reset the write side discards words up to the
       next header. The expander leaves reset with no event.
     - run ``test=overflow``: an overflow that drops headers, and runs
       ``test=reset_obj`` and ``test=reset_core``: resets in mid-event
   * - R9
     - The packet FIFO could face east only if turned by 90 degrees, where
       its Metal4 supply pins would run parallel to the Metal5 stripes.
     - high
     - Every SRAM at R0 or MX. The packet FIFO is mirrored beside the lower
       bitmap row, pins to the channel.
     - ``make check-floorplan`` in CI (orientation and pin side of every
       macro, and a turned packet FIFO in a test DEF that must fail it) and
       the sign-off power grid items
   * - R10
     - The die left out the bond pads and seal ring, so only 23 of the 27
       east pads fit in 2520 um.
     - medium
     - Die 2800 um square, core about 2040 um, derived in the design plan.
     - ``make ci-flow`` places every pad, and ``make check-floorplan`` checks
       the outline and every pad's edge
   * - R11
     - Data and ``req_clk_out`` through equal pads change within 0.3 ns of
       each other, 1.4 ns short of the 1.0 ns hold.
     - medium
     - A delay line of eight delay cells on every request output, kept by
       the layout as drawn: 1.97 to 2.19 ns at the fast corner and 4.69 to
       5.06 ns at the slow corner, derived in the design plan under
       *Request output delay*.
     - sign-off timing items: output setup and hold of ``req_*`` against
       ``req_clk_out`` in func at the slow and fast corners (run 017: +0.46
       and +0.47 ns in ``make request-window``). ``make flow-checks``: every
       request output reaches its pad through its own eight delay cells
   * - S1
     - With credit returned a drain time after the build, two packets of a
       depth-1 link queued behind 50 others left two crossings apart and
       overflowed the front end.
     - high
     - A packet's drain time starts when its last word has left the packet
       FIFO, seen through the synchronized read pointer.
     - run ``test=credit``: depth 1, drain 200, a packet held behind a
       stopped ``req_clk``. Throttle falls one drain time after it leaves,
       and the link's next packet leaves no earlier. Run
       ``test=merge_hold`` steps ``DRAIN`` by one on five links and checks
       that throttle falls one crossing later. The model test
       ``test_drain_starts_when_packet_leaves`` emulates the derandomizers
   * - S2
     - Without an end-of-event mark a slot could close and be scanned while
       objects of its event were still to come, or never close.
     - high
     - Slots close between objects only, with their updates written. Closing
       takes the slot from the current event and a prefetched header, and the
       next object matches again.
     - run ``test=merge_hold``: merges, the orbit wrap and an object after
       the hold time, against the model. Assertions ``handed_slot_drained``,
       ``handed_slot_is_closing``, ``close_queue_holds_closing_slots`` and
       ``close_not_starved`` (slot_table), and the model's hold and close
       tests
   * - S3
     - After a core reset the bank-pair map was empty while the banks kept
       their entries, so two updates met on one bank port and one was lost.
     - high
     - The map is rebuilt from both banks during the clear after every core
       reset, and a commit holds the walk until the new bit is set.
     - run ``test=reset_core``: a core reset, then a bank-pair region right
       after the clear. Assertion ``lanes_use_different_banks``
       (bitmap_engine). Run ``test=spi``: region commits during a walk
   * - S4
     - A request-side reset left the builder mid-packet, so all later packets
       were shifted by two words, and a cut packet misaligned the receiver.
     - high
     - A FIFO reset aborts the builder's packet. ``req_valid`` falls between
       a partial packet and the next, and the receiver restarts its count.
     - runs ``test=reset_req`` and ``test=reset_core``: resets in mid-packet,
       with the testbench's receiver restarting on ``req_valid`` low and
       every CRC checked
   * - S5
     - Taken behind the idle gate, ``req_clk_out`` stopped, so the receiver
       never saw ``req_throttle`` fall.
     - high
     - ``req_clk_out`` comes from the always-on ``req_clk`` branch, ahead of
       the idle gate.
     - run ``test=credit`` samples ``req_throttle`` with ``req_clk_out``
       while the request gate is closed and counts its edges. Run
       ``test=workload`` counts ``req_clk_out`` edges through the idle
       stretch
   * - S6
     - An obj_clk soft reset while idle left the object FIFO's core side in
       reset once the core gate closed, so later objects were refused.
     - high
     - Reset and FIFO-ready synchronizers sit on the always-on branches, and
       both idle gates stay open while any reset handshake runs.
     - run ``test=reset_obj``: obj reset set and cleared while idle, then
       events from the first crossings after the release. ``make reset-x``:
       every reset, wake and idle-gate net is known after ``rst_n``
   * - C1
     - The locked limits plan 38,000 cells (the trial synthesis at 48 links)
       and hold the die to 7,840,000 um2, where the project had read 62,000.
     - low
     - Limits taken unchanged, the project's own die goal dropped, the
       design plan and README corrected.
     - sign-off's lock and size checks
   * - C2
     - The eight registers of each OCC spread by 0.90 ns at the slow corner
       and were exempt from the skew limit.
     - medium
     - The rising-edge registers are buffered to meet the falling-edge select
       flops, and the group is held to 0.6 ns like every other.
     - ``make clock-report``: ``core_clk/occ`` and ``req_clk/occ`` 0.075 ns
       (slow), 0.251 and 0.246 ns (fast), runs 017 and 018
   * - C3
     - The core reset reached its sinks through a repair-built chain of up
       to 20 buffers, with arrival spread set by the chain's route.
     - medium
     - A planned buffer tree for each reset net, fanout 8, held against
       repair, derived in the design plan under *Resets*.
     - ``make reset-report``: depth 5 for all 3,605 core sinks, no other
       buffer, recovery and removal from sign-off, runs 017 and 018
   * - C4
     - Repair stripped the request delay line at placement and hold repair
       chose the outputs' window.
     - high
     - As in R11, the cells and their nets are held, placed at the pads and
       sized from the window derivation.
     - ``make flow-checks``: ``request_outputs_off_design 0``; the run 016
       database gives 18
   * - C5
     - The hand-off had no pinout, the Liberty gave IOVDD the core voltage,
       and one SPEF stood for every corner.
     - medium
     - ``make handoff`` writes the pinout, checked against the pad order in
       the design plan, per-corner models with the pad supply's voltage read
       back, and the SPEF files described in the integration notes.
     - ``make handoff``
   * - C6
     - A make target outside ``tools/`` was named after the equivalence
       tool, and the README picture showed mostly the power grid.
     - low
     - Target renamed ``equivalence``, and the picture is drawn by unit with
       the macros labelled (``make doc-picture``).
     - ``make ci`` (target list), ``doc/layout.png``
   * - D1
     - The case generator, its drain steps and random cases and the
       testbench's round-robin check stopped at link 47, so at 64 links every
       run passed without one packet for links 48 to 63.
     - high
     - The derivative's bench patch takes the link count from ``LINKS_CFG``
       and names links 48 to 63 in the workload, the random runs, the
       round-robin check and the drain steps (arbiter groups 6 and 7), with
       one slot that names all 64 links. Link 63's credit stuck fails 5 of
       the 12 runs, where release 1.1's bench passes all 12.
     - sign-off ``bench``, ``coverage`` and ``mutants`` of ``padma_rrc64``
       and ``make derivative-model-test``, run 020
   * - D2
     - A release 1.x configuration left ``DRAIN`` of links 48 to 63 at its
       reset value, one crossing, so those links hardly ever throttled.
     - medium
     - The configuration programs ``DRAIN`` for every link below
       ``LINKS_CFG`` before traffic, as the design plan and the interface
       state for release 2.0. Every derivative case does so, and the bench
       fails a phase that starts with one left unwritten.
     - run ``test=credit`` of the derivative's bench: ``req_throttle`` for
       link 63 with ``DRAIN`` 700 rises before its packet leaves and falls
       1,399 to 1,416 ``req_clk_out`` cycles after it
   * - D3
     - Spare flops tied off before the scan swap stopped scan stitching and
       left unconstrained endpoints, and tied spare gates were expected to
       fail the structure check.
     - medium
     - 37 spare groups are placed after the scan swap as scan flops on the
       core's gated clock with their data input tied, stitched and timed like
       core flops. The structure check reports none of their constant
       outputs, and an ``[[allow]]`` entry for them fails as matching no
       finding, so they are listed in the derivative's sign-off
       configuration as comments.
     - ``make derivative-scan-sim``, ``derivative-equivalence``,
       ``derivative-reset-x`` and ``derivative-early`` (no unconstrained
       endpoint); sign-off ``structure``, ``constrained`` and ``slack`` of
       ``padma_rrc64``, run 020
   * - E1
     - The directed case expected throttle to fall when the first slot of a
       full table frees, but a waiting header retakes that slot 1 to 3 core
       cycles later, so the pin shows no fall or a dip of one or two
       ``req_clk_out`` cycles by chance of phase.
     - high
     - The specification and the interface state the dip. The ``slots_full``
       case allows at most two low ``req_clk_out`` cycles where a slot frees
       with a header waiting, and checks the fall within the bound where the
       second slot frees with none waiting. The freeing times are bounded
       from the stimulus, because sign-off's bench may not reach into the
       design.
     - run ``test=bank_pair`` and ``test=slots_full`` of the release 2.1
       bench on the RTL and on both routed netlists (``make
       slots-bench-netlists``: release 2.0 fails, release 2.1 passes),
       run 022
   * - E2
     - The planned OR2 in front of the throttle register assumed that it
       stores throttle itself, but it resets high on a clear-pin flop and
       stores the complement, so an OR2 would hold throttle low exactly
       while no slot is free.
     - medium
     - The ECO stage reads the stored polarity from the database (the RTL
       reset value in the register's name against the cell's reset pin)
       and takes an AND2 of the next-state net and "some slot is free" for
       a complement-storing register.
     - sign-off ``equiv`` of ``padma_rrc64-slots`` against the patched RTL's
       synthesis, and ``test=slots_full`` on the ECO's routed netlist, run
       022
   * - F1
     - A ``[frozen]`` table on release 2.2's level would compare release
       2.1's DEF with itself. The frozen check then stops because its start
       is the final layout, a check that cannot run fails, and goals on its
       figures would have no figure.
     - high
     - Level ``padma_rrc64-fill`` has no ``[frozen]`` table and no frozen
       goals, and its configuration says why. A project step shows the
       database, DEF, netlists and SPEF byte-identical to release 2.1's and
       compares the two GDS layer by layer, passing only if they differ on
       the Activ and GatPoly filler datatypes alone. It is seen to fail on a
       copy of the release 2.2 GDS with one Metal3 shape moved.
     - sign-off of ``padma_rrc64-fill``; ``make fill-compare`` and ``make
       fill-compare-trial`` in ``make signoff`` at commit 8978156, runs 025
       and 026
   * - F2
     - A ``--release`` run leaves the kit's extra rules out above 10,000
       cells whatever the configuration says, so a fill that still broke
       GFil.j would pass a release run.
     - high
     - Release 2.2 is signed off by a plain ``make signoff``, and the level
       turns the extra rules on. Its drc report must not carry the note that
       they were not run.
     - the drc item of ``padma_rrc64-fill`` in the release run, run 026
   * - F3
     - The hand-off SDC cannot equal release 2.1's byte for byte where the
       writer stamps the date into its header.
     - medium
     - LEF, Liberty, netlists, SPEF and pinout are compared byte for byte,
       the SDC files after their leading comment lines.
     - ``make handoff RELEASE=2.2`` (``scripts/handoff_compare.py``), run 026
   * - F4
     - "Rebuild as released, GDS included" cannot be shown by bytes, since
       the GDS writer stamps the time and the fill tiles come back in any
       order, and no GDS is committed, so a fill change that slipped into the
       default would go unseen.
     - medium
     - The corrected pattern is a setting that only release 2.2 uses.
       ``digests/`` holds a digest per layer and datatype of each earlier
       release's GDS (shape count, area, hash of the sorted shapes), taken
       before the fill script changed, and each rebuild is compared with it.
     - ``make gds-digest-1.0``, ``-1.1``, ``-2.0`` and ``-2.1`` in ``make
       signoff`` at commit 8978156, runs 025 and 026; ``make
       gds-digest-1.3``, ``-2.3`` and ``-3.1`` at commit 33c86b3, run 042;
       ``make gds-digest-1.4``, ``-2.4`` and ``-3.2`` for the current
       releases, run 043
   * - G1
     - A lost reset in the object FIFO or the bitmap engine could show only
       after the shortest reset that a domain allows, with traffic right
       after it, which no case applied.
     - medium
     - The object and core cases apply the shortest soft reset (two frames
       back to back, 4.25 us), idle and in traffic, with words from the
       first crossing after it and the counters held to the model's range,
       and ``reset_pin`` applies a 4 ns ``rst_n`` pulse. They catch none of
       mutants 6, 15 and 23, because every domain reset leaves its
       ``reset_sync`` two edges of the flop's own clock later, and the
       flop loads its reset value at the first. Mutant 6 is proved equal to
       the RTL on the object FIFO behind its reset synchronizers; 15 and 23
       are reasoned in ``tests/mutants/README.rst``, not proved.
     - ``test=reset_obj``, ``test=reset_core``, ``test=reset_pin``;
       ``make mutant-formal``; run 029
   * - G2
     - A lookup read and a configuration write on region bank A in one
       cycle was never applied, so a read enable that stays high during
       writes went unseen.
     - medium
     - ``spi`` commits a new entry to a bank A region while windows walk it,
       and checks the old entry's packets before the commit and the new
       one's after, the interface's outcome. Mutant 18 still survives: the
       macro writes through, and no reader takes bank A's output after a
       write without a fresh read (reasoned, not proved).
     - ``test=spi``, run 029
   * - G3
     - The object FIFO's event Gray count loaded in every cycle delays
       ``DROPPED_WORDS`` and ``FRAMING`` by one ``obj_clk`` cycle, which no
       case saw.
     - low
     - Object traffic with dropped words and framing errors now follows
       every short reset. The mutant (97) is visible at ``spi_miso`` only in
       a read placed within one ``obj_clk`` cycle of an event, or in an
       event a few core cycles before a CTRL write, and the specification
       lets a read lag the bus and a CTRL write act 3 to 24 core cycles
       after its last bit, so neither outcome is wrong by its rules. It is
       listed, and the formal trial finds it different.
     - ``make mutant-formal-trial``, ``make mutant-proofs-trial``, run 029
   * - G4
     - The model matched a header only after the walk ahead of it, the chip
       as soon as the walk starts, so throttle's low stretches were judged
       only after the last full table.
     - medium
     - The specification gives the chip's rule with an example, the model
       follows it, and the bench compares throttle over every stretch of
       every case.
     - every run of the 64-link bench, ``make derivative-model-test``,
       run 030
   * - G5
     - A latency regression of about 12 core cycles between an object and
       its requests passed the bench.
     - medium
     - ``make slots-latency-trial`` runs the bench on a copy of the RTL with
       12 more core cycles and passes only if a case fails (it fails
       ``bank_pair``). Nine cycles still pass.
     - ``make slots-latency-trial``, run 030
   * - G6
     - The tree builder stopped on scan_clk in five trial placements, and a
       new placement could bring the stop back.
     - medium
     - The five are committed as trials. The clock stage builds the trees
       again without scan_clk's when the tree builder stops, and all five
       route clean; the released layouts never stop and stay byte for byte.
       The rule inside the tree builder was not found.
     - ``make trials``, run 028
   * - G7
     - The project's idle-power check counts half of a flip-flop's
       clock-pin internal power, because it runs in the layout tool, so its
       sustained figure lies 18.3 mW below sign-off's.
     - low
     - The power baseline takes sign-off's power over the sustained window.
       The check now reads power in OpenROAD's timer and gives 58.34 mW
       sustained and an idle ratio of 3.67% against 3.82%, within the 15%
       limit either way.
     - ``make power-baseline``, run 027; ``make idle-power``, run 033
   * - P1
     - The gating rules of the release 3.0 plan reached the 35.0 mW
       standard-cell bar by 0.7 mW at best, because each link's small
       counters would keep their muxes and a gate's clock pin costs about
       0.69 of a scan flop's.
     - high
     - Registers share a gate by the OR of their load conditions, one gate
       per link over its 20 counter bits, and the configuration registers
       sit behind gates that open on SPI writes into their block. The
       estimate from the load rates came first (23.8 mW, run 033), and the
       RTL gates 7,300 of 8,143 register bits behind 248 gates.
     - ``make gating-estimate``, run 033; sign-off's standard-cell power
       goal on ``padma_rrc64-power``
   * - P2
     - A gate that drives ten flops with no tree fails the fanout limit of
       8, and the tree builder may leave such a clock bare.
     - high
     - Every gated clock net gets a buffer tree with leaf nets of 8 sinks
       at most. The clock stage adds a leaf buffer behind any gate that the
       tree builder leaves bare, and a flow check fails on a gated net
       without a tree. The check fails on the placement and on a copy with
       one tree buffer removed.
     - ``make gating-gated-trees`` and ``gating-gated-trees-trial``;
       sign-off's clocks and electrical items
   * - P3
     - Gating the request transmitter's ``data_flop`` by ``send`` alone
       would hold the last word on ``req_data`` between packets.
     - medium
     - A load condition covers every cycle in which release 2.1's next
       value differs. The transmitter's gate opens on ``send`` or while it
       still holds data, so ``req_data`` returns to 0 after each packet.
     - the locked bench; ``make power-side-by-side``
   * - P4
     - The whole-chip bar left SRAM and pad power free to rise while the
       SRAM enables change.
     - medium
     - The locked limits bound SRAM power at 14.2 mW and pad power at
       27.6 mW, and the whole chip at their sum with the 35.0 mW bar. No
       SRAM enable needed a change: every chip select and write enable
       already served an access that the function uses.
     - sign-off goals on ``padma_rrc64-power``
   * - P5
     - In shift every gate is open, so a comparison of releases 2.1 and 3.0
       at the pins fails on a correct design after a test-mode stretch.
     - medium
     - Outputs are compared while ``test_mode`` is low, and after a
       test-mode stretch only from the next ``rst_n`` release. The
       comparison fails on a copy with link 1's drain-start term dropped
       from its gate's enable.
     - ``make power-side-by-side``, ``power-side-by-side-netlist`` and
       ``power-side-by-side-trial``
   * - L1
     - Sign-off counts no DRC marker inside a pad cell, so pads that break
       the kit's rules where they abut pass it. The east edge's 27 pads
       abutted, and each of its three IOVDD pads broke the contact space
       rule (Cnt.b) against the IOVSS pad beside it.
     - high
     - Every supply pad keeps 1 um from the pads and corners beside it,
       filled by an IO filler, within the 2800 um die (design plan, *Pad
       ring and die*). The floorplan check fails on a supply pad closer
       than 1 um, and the pad-ring check runs the kit's main and maximal
       decks on the ring cut out of each GDS. Its trial moves the IOVdd
       pads back against their neighbours and must fail on Cnt.b.
     - ``make check-floorplan`` (in CI), ``make pad-ring-drc`` and
       ``pad-ring-drc-trial`` on each level, run 043
