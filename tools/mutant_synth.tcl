# Synthesis of one unit of a mutant proof
# words: result folder, top, then the source files

set result_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Registers pair by name with the reference, as in the chip's synthesis
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
synthesize -stages $result_dir/stages
write_netlist $result_dir/net.v
