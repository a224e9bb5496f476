run,stage,links,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001-trial-links64,place,64,-2.013,-2.013,-0.603,n/a,n/a,843270,47665,core_clk worst +0.821 ns; the only miss is the forwarded req_clk_out under a placeholder SDC
002-trial-links48,place,48,-2.013,-2.013,-0.601,n/a,n/a,786190,44174,core_clk worst path unchanged; LINKS=48 is nearest 31000
003-func-sdc-links48,place,48,-3.882,-143.053,-0.534,n/a,n/a,n/a,42518,first run with constraints/func.sdc; misses on sclk (spi_slave) obj_clk (obj_receiver/obj_fifo) and core_clk cfg_regs request_*; 7 unconstrained endpoints
010-clock-tree-buffers,cts,48,0.224,0.000,0.100,n/a,n/a,n/a,n/a,buffer tree; core_clk insertion 3.657 ns at the OCC's own falling-edge flops and obj_clk skew 0.782 ns (clock report FAIL); not routed
011-inverter-tree-routed,final,48,0.140,0.000,0.063,4509 tracks over the reserve (0 over tracks),0,1743923,46987,inverter tree and OCC at the pads; func shift capture met at slow and fast on extracted wires; clock report PASS (core 2.587 ns / 0.230 ns)
004-ci-flow-checks,place,48,0.723,0.000,-0.467,n/a,n/a,1712459,44261,ci-flow checks all modes; each seen failing on a bad scratch input; early PARTIAL with no failure
005-equivalence,place,48,0.723,0.000,-0.467,n/a,n/a,1712459,44261,placed netlist EQUIVALENT to RTL (exit 0) after x as dont_care; scan flops' SCE only; repair keeps logic
006-cell-count,place,48,0.723,0.000,-0.467,n/a,n/a,1712459,44261,38022 cells from synthesis; scoreboard 13445 slot_table 8944; ties per pin replace 517 buffers
012-object-clock-and-density,final,48,0.308,0.000,0.051,263 tracks over the reserve (0 over tracks),0,1764313,47569,obj_clk early branches buffered after the tree (skew 0.602 to 0.229 ns; clock report PASS); density 0.6 and a soft blockage behind the lower row
014-first-signoff,signoff,48,0.253,0.000,0.049,4509 tracks over the reserve (0 over tracks),0,1743923,46987,first whole sign-off: electrical (3 caps over 300 fF) routing (ports on TopMetal2) gatesim (test=spi) mutants drc (density) record fail
015-signoff-metal5-ports,signoff,48,0.205,0.000,0.020,285 tracks over the reserve (0 over tracks),0,835114,47547,26 checks pass; drc fails on density only (no fill yet); mutants 25 of 30 (bar 26); record written with --record
016-signoff-fill-seal,signoff,48,0.205,0.000,0.020,285 tracks over the reserve (0 over tracks),0,835114,47547,SIGNOFF PASS: seal ring and density fill (drc 0); drain steps catch 26 of 30 mutants; own checks pass
017-occ-reset-window,signoff,48,0.466,0.000,0.024,1299 tracks over the reserve (0 over tracks),0,849321,47086,OCC registers balanced (0.075 ns) and held to the skew limit; reset trees; 8-cell request delay kept; all pass but record (setup and power moved)
018-release-1.0,signoff --release,48,0.466,0.000,0.024,1299 tracks over the reserve (0 over tracks),0,849321,47086,SIGNOFF PASS with --release on a clean clone of 5e3b386 (30 checks); own checks 8 of 8; make handoff with read-back passes
019-release-1.1-crc-eco,signoff (both levels),48,0.466,0.000,0.024,1299 tracks over the reserve (0 over tracks); the ECO routes 7 nets incrementally,0,849321,47086,"SIGNOFF PASS padma_rrc and padma_rrc-crc on a clean clone of 3f18cdc; ECO swaps 2 gates in place, 7 nets rerouted, 0 cells moved; own checks 17 of 17; make handoff RELEASE=1.1 read back"
020-release-2.0-floorplan,signoff (padma_rrc64),64,0.517,0.000,0.044,1 track over the reserve (release 1.x plan at 64 links: 76),0,910457,51430,"bitmap block to the south-west corner, packet FIFO to the south-east, density 0.45, 37 spare groups; DRC density fixed by fine Metal2/Metal3 fill; all other checks pass"
021-release-2.0,signoff (all three levels),64,0.517,0.000,0.044,1 track over the reserve,0,910457,51430,"SIGNOFF PASS padma_rrc, padma_rrc-crc and padma_rrc64 on a clean clone of 8d3f921; own checks 25 of 25; make handoff RELEASE=2.0 read back, pinout equal"
022-release-2.1-slot-throttle-eco,signoff (padma_rrc64-slots),64,0.517,0.000,0.044,1 track over the reserve (release 2.0 unchanged); the ECO routes 9 nets,0,910457,51430,"metal-only ECO on release 2.0: 3 spare gates (OR2, MUX2, AND2), 9 nets, 0 cells added/moved/resized; new path setup +4.662 ns, hold +0.665 ns; SIGNOFF PASS padma_rrc64-slots in the work tree"
023-release-2.1-extra-drc,signoff --only drc with the extra rules (padma_rrc64-slots),64,n/a,n/a,n/a,n/a,23832 GFil.j,910457,51430,"the kit's extra DRC rules once on the release 2.1 GDS, 40 min: GFil.j 23,832 in the Activ/GatPoly fill (base layers, as release 2.0), 939 Pad.fR inside pad cells not counted; none in the ECO's wires"
024-release-2.1,signoff (all four levels),64,0.517,0.000,0.044,1 track over the reserve; the ECO routes 9 nets,0,910457,51430,"SIGNOFF PASS padma_rrc, padma_rrc-crc, padma_rrc64 and padma_rrc64-slots on a clean clone of 4c0fa0d in 73 min; own checks 34 of 34; releases 1.0 to 2.0 DEFs byte-identical to run 021; make handoff RELEASE=2.1 read back, pinout equal"
025-release-2.2-fill,signoff (padma_rrc64-fill) in the work tree,64,0.517,0.000,0.044,as release 2.1,0,910457,51430,crossing GatPoly fill: clip trials GFil.j 0 (old pattern 255 and 532); GatPoly 17.17% global (release 2.1 18.00%); drc with the extra rules 863 rules 0 markers; comparison and its failing trial; record written
026-release-2.2,signoff (all five levels),64,0.517,0.000,0.044,as release 2.1,0,910457,51430,SIGNOFF PASS on all five levels on a clean clone of e5a2134 in 85 min; own checks 41 of 41; four earlier GDS equal their digests; make handoff RELEASE=2.2: 17 views equal release 2.1's
027-power-baseline-2.1,signoff --only power on the sustained window (padma_rrc64-slots),64,n/a,n/a,n/a,n/a,n/a,910457,51430,"99.96 mW: standard cells 58.39 (clock network 15.15; scoreboard 13.78), SRAMs 14.12, pads 27.46; own check 40.11 mW counts half the flops' clock-pin internal power in the layout tool; 4125 of 8148 registers have an enable, mean load rate 5.6%"
028-tree-builder-stop,clock stage on five trial placements of release 2.0,64,n/a,n/a,+0.026 worst (trial),1 to 8 tracks,0,n/a,n/a,five run 020 placements committed as trials; the stop comes from balancing scan_clk's sinks against the trees behind them; the stage builds again without scan_clk's tree and all five route clean; releases 1.0 and 2.0 DEFs byte-identical
029-surviving-mutants,signoff --only bench,coverage,mutants (four levels),48 and 64,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"new shortest-reset and bank A commit cases catch none of mutants 6, 15, 18, 23, 97; mutant 6 proved by k-induction (14 min), equivalence checker undecided; 15, 18, 23 reasoned; 97 allowed by the spec's read timing; 26 of 30 and 19 of 20 on every level"
030-throttle-stretches,signoff --only bench,coverage,mutants (four levels),64,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"header-match rule in the spec and model (bank_pair full at model cycle 262/229, chip 276); throttle compared over every stretch; 12-cycle latency trial fails bank_pair, 9 cycles pass"
031-release-1.2-fill,signoff (padma_rrc-fill) in the work tree,48,0.466,0.000,0.024,as release 1.1,0,849321,47086,"crossing GatPoly fill on release 1.1: GatPoly 17.36% global (1.1: 18.17%); extra rules on a 48-link GDS for the first time, 863 rules 0 markers; comparison and failing trial; record written; make handoff RELEASE=1.2 17 views equal 1.1's"
032-release-1.2,signoff (all six levels),48 and 64,0.466 (48) / 0.517 (64),0.000,0.024 (48) / 0.044 (64),as releases 1.1 and 2.1,0,849321 / 910457,47086 / 51430,"clean clone of c01de3d, 99 min, 20 GB; two side lanes put three sign-off runs at once and the kernel killed padma_rrc-crc and padma_rrc64-fill (43 passed, 2 failed); both passed when run again alone; SIGNOFF PASS on all six; own checks 39 of 39; five earlier GDS equal their digests; make handoff RELEASE=1.2 17 views equal 1.1's; one side lane since (7d45d60)"
033-gating-estimate,idle-power in OpenROAD's timer and make gating-estimate (padma_rrc64-slots),64,n/a,n/a,n/a,n/a,n/a,910457,51430,"idle-power check moved to OpenROAD's timer: release 2.1 58.341 mW sustained, 2.140 mW idle, 3.67% (layout tool 40.108 mW, 3.82%); failing inputs seen (sim status, missing report, unparsed line); estimate of release 3.0 from load-enables and a probe of 2.1's RTL: 253 gates over 6211 bits, 23.8 mW standard cells against 35.0 (19.0 if the tree above the leaves shrinks too), idle 9.0% of it; make stage-power on release 2.0's stages: 47.73 mW at placement without a tree, 54.41 mW after the clock tree, 4.2 mW of clock wires under the extracted 58.34"
034-gating-rtl,RTL: locked bench, side by side and module comparisons (padma_rrc64-power),64,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"248 register clock gates over 7,300 of 8,143 bits; locked bench 19 of 19; side by side 16 of 16 runs equal, trial differs in 7; four-state netlist X lock found and mended with a per-unit in-reset flop"
035-gating-layout,layout to GDS (padma_rrc64-power),64,0.431,0.000,0.036,75 tracks on 64 edges (detailed route 0 violations),0,958417,56214,"gates moved only when over 40 um outside their registers' box (22 of 248); 2,896 gated-tree buffers; core_clk insertion 3.020 ns, skew 0.389 ns; route repair margin 25%; power 14.02 mW at placement, 17.50 mW after the tree"
036-release-3.0-signoff,signoff --record (padma_rrc64-power) in the work tree,64,0.431,0.000,0.036,as run 035,0,958417,56214,"standard cells 19.89 mW (2.1: 58.39), macros 14.12, pads 27.50, chip 61.52 mW; goals pass; drc with the extra rules 0 markers; mutants 24 of 30 (bar 26), listed; idle 10.87%"
037-release-3.0,make signoff (seven levels) on a clean clone of 3c87a36; stopped unfinished,48 and 64,n/a,n/a,n/a,n/a,n/a,n/a,n/a,inputs built in 82 min; SIGNOFF PASS padma_rrc with its own checks; release 1.0 to 2.2 and 3.0 GDS equal their digests on 56 layers; the other six levels' sign-off runs did not finish before landing
038-power-mutant-proofs,unit miters with the reset synchronizers and reader proofs (padma_rrc64-power survivors),64,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"mutants 7 and 27 equal to release 2.1 with the chip's reset synchronizer; 25 equal with the free read word and its return compared under valid; readers ignore the values that 8, 19 and 25 change while their valid is low (5 proofs pass); at most 25 of 30 reachable, so the pending row is a tool row; 15 reaches spi_miso (cycle stamps 3 lower after a reset with obj_clk stopped in the handshake, 112 of 900 pair trials) and the new extra bench reset_history_tb catches it; bitmap engine miter passes with the free read word in 4 s; seeds 4 and 5 fail on the model's slot close"
039-release-3.0,make signoff (seven levels) on a clean clone of 6494dec,48 and 64,0.431,0.000,0.036,as runs 026 and 035,0,958417,56214,"60 passed, 0 failed in 4 h 54 min (inputs 100 min); SIGNOFF PASS on padma_rrc, padma_rrc-crc, padma_rrc-fill, padma_rrc64, padma_rrc64-slots, padma_rrc64-fill; SIGNOFF OPEN padma_rrc64-power (29 passed, mutants 24 of 30 listed; 25 of 30 on 5bd5fa5 with reset_history_tb); power goals met as run 036; every GDS equal to its digest"
040-power-level-clean-clone,make gating-signoff on a clean clone of 9e45c15; mutant check at patience 40,64,0.431,0.000,0.036,as run 039,0,958417,56214,"SIGNOFF OPEN padma_rrc64-power (28 passed, mutants 25 of 30 and 19 of 20 listed) in 93 min, 14 passed 0 failed; power goals met as run 039; GDS equal to the 3.0 digest; patience 40 leaves the same survivors since each proof is capped at 20 s of processor time; control survivor 103 equal to release 2.1 at cfg_regs outputs; make power-formal passes all eleven proofs with the bitmap banks as shared solver arrays"
041-fixes-first-layouts,layouts of the three lines with the fixes; first sign-off tries (padma_rrc64 and padma_rrc64-power),48 and 64,0.429,0.000,0.064,as run 042,0,913710,50965,"lock failed on fixes written into locked files, moved to the fixes/ patch series; 64-link region bank write data 15% over slew (repair margin 25%); clock-gated scan-out crossing entry named no flop; inverter pairs in req_data[5]'s delay line (synthesis keeps the delay nets); idle-power dump with real variables"
042-three-lines-signoff,signoff run on padma_rrc padma_rrc64 and padma_rrc64-power in the work tree at e59b817,48 and 64,0.324,0.000,0.023,"54, 6 and 159 tracks (detailed route 0 violations)",0,"844712, 913710, 952163","47532, 50965, 55307","SIGNOFF PASS padma_rrc (30) and padma_rrc64 (29); SIGNOFF OPEN padma_rrc64-power (28, mutants 25 of 30 listed); power 20.05/14.12/27.00/61.17 mW; idle 3.88%, 3.35%, 10.69%; CI 25 passed in 605 s"
043-pad-ring-gaps,"layouts of the three lines with a 1 um IO filler beside every supply pad (flow of ff36d41), signoff run --record on padma_rrc padma_rrc64 and padma_rrc64-power, pad-ring DRC",48 and 64,0.421,0.000,0.039,"32, 2 and 305 tracks (detailed route 0 violations)",0,"847963, 912912, 950190","47555, 50862, 54978","releases 1.4, 2.4, 3.2; SIGNOFF PASS padma_rrc (29) and padma_rrc64 (29); SIGNOFF OPEN padma_rrc64-power (28, mutants 25 of 30 listed); pad-ring DRC 0 required-rule markers on all three (release 1.3's GDS: 123 Cnt.b), trial fails with 287 Cnt.b; power 20.32/14.12/27.00/61.44 mW; idle 3.76%, 3.26%, 10.76%; CI 25 passed in 691 s"
