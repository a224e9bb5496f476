# Synthesis of the chip top for the slow corner
# words: result folder, SDC, then the RTL files

set result_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}

set_thread_count 8

# Libraries, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Pads would otherwise serve as buffers. Clock gates are only instantiated by
# the RTL, never inferred, and the two-output flop size has no scan twin.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers

read_rtl -top padma_rrc {*}$rtl_files
read_sdc $sdc_file

# Instantiated clock gates stay even where an enable is constant, and the
# scan_in pads stay although only scan insertion will read them
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells u_pad_*]

# The request outputs' delay lines stay eight delay cells in a row. Their
# nets are kept too, because synthesis otherwise buffers the request path,
# which its estimate of the forwarded clock misses, with inverter pairs
# between the delay cells (three pairs on req_data[5] of the 48-link chip).
set_dont_touch [get_nets -hierarchical u_core.u_req_transmitter.u_delay.*]

synthesize -stages $result_dir/1_stages
report_results
report_cell_usage
write_netlist $result_dir/1_synth.v
