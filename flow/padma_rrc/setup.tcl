# Padma-RRC libraries, corners and stage settings

set design padma_rrc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set result_dir build/$design
set report_dir build/$design/reports

set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}

# Corners
set corners {slow typ fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set pad_corner(slow) slow_1p08V_3p0V_125C
set pad_corner(typ) typ_1p2V_3p3V_25C
set pad_corner(fast) fast_1p32V_3p6V_m40C
# The SRAM views are characterised at -55 C for the fast corner
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Derates and uncertainty are those of sign-off
set derate_late 1.05
set derate_early 0.95

# Floorplan: the east edge sets the die. Its 27 pads of 80 um, 13 IO fillers
# of 1 um beside its supply pads (floorplan.tcl), two corners of 180 um and
# the bond pads and seal-ring offset of 133.5 um on each side make 2800 um.
# The bond pads then stand 27.1 um inside the seal ring's EdgeSeal, which
# ends 36.4 um from the die edge: the kit recommends 25 um (Pad.dR) and
# requires 7.5 um (Pad.d).
set pad_width 80.0
set pad_depth 180.0
set corner_size 180.0
set bondpad_size 70.0
set sealring_offset 63.5
set die_size 2800.0
set core_box {380.16 381.78 2419.68 2419.20}
set macro_halo 20.0
set channel_height 150.0
# Macro positions: the plan that the floorplan stage sources
set macro_plan flow/padma_rrc/macros.tcl
set channel_middle 1450.0
set block_gap 60.0

# Pads by edge, west to east and south to north
set pads(north) {
  scan_in_0 scan_in_1 scan_in_2 scan_in_3 scan_in_4 scan_in_5
  north_iovdd0 north_iovss0 test_mode scan_en rst_n
  north_vdd0 core_clk scan_clk north_vss0 req_clk
  scan_out_0 scan_out_1 scan_out_2 scan_out_3 scan_out_4 scan_out_5
}
set pads(south) {
  south_iovdd0 south_iovss0 sclk spi_cs_n spi_mosi spi_miso south_vdd0 south_vss0
}
set pads(west) {
  west_iovss0 obj_data_0 obj_data_1 obj_data_2 obj_data_3 obj_data_4 obj_data_5
  obj_data_6 obj_data_7 west_vdd0 obj_clk obj_valid west_vss0 obj_data_8 obj_data_9
  obj_data_10 obj_data_11 obj_data_12 obj_data_13 obj_data_14 obj_data_15 west_iovdd0
}
set pads(east) {
  east_iovdd0 east_iovss0 req_data_0 req_data_1 req_data_2 req_data_3 req_data_4 req_data_5
  east_iovdd1 east_iovss1 req_data_6 req_data_7 req_data_8
  east_vdd0 req_clk_out east_vss0 req_data_9 req_data_10 req_data_11
  east_iovdd2 east_iovss2 req_data_12 req_data_13 req_data_14 req_data_15 req_valid req_throttle
}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Routing
set signal_layers Metal1-Metal5

# Delay cells on each request output, as the delay line is written
set request_delay_stages 8

# Scan
set scan_skip_patterns {*u_occ_* *u_sync_* *u_reset_sync*}

# Placement
# The rows above the lower bitmap row hold about 1.4 mm2 and the placed
# logic about 0.8 mm2. At 0.45 a third of the cells spread out below the
# lower row, and their wires to the channel crowded the gaps of that row.
set place_density 0.6
# Depth of the soft blockage behind the lower bitmap row during global
# placement (0: none)
set behind_row_depth 120.0

# Spare cells: the plan that the scan stage sources after the swap (none in
# release 1.x)
set spare_plan ""

# Clock gates on register groups: the file of the clock stage's steps for
# them (none before release 3.0)
set gated_clocks ""
# Whether the tree builder looks at the data paths while it balances
set tree_timing 1
# Slew and capacitance kept in hand by repair at the global routes, in percent
set route_repair_margin 15

# A derivative's settings over these: FLOW_DERIVATIVE names its setup file,
# which also moves the results to its own folder
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) ne ""} {
  source $::env(FLOW_DERIVATIVE)
}
