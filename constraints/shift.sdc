# Padma-RRC scan shift mode: test_mode and scan_en high

# Clocks
# Every chain shifts on scan_clk. The tester runs at 25 MHz, drives its
# inputs 5 to 15 ns after the rising scan_clk edge at the pins and strobes
# the outputs 10 ns before the next rising edge.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

# core_clk and req_clk keep running for the OCCs' own counters, reset
# synchronizers and functional select flops
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_clock_uncertainty -setup 0.2495 [get_clocks core_clk]

create_clock -name req_clk -period 12.475 [get_ports req_clk]
set_clock_uncertainty -setup 0.3743 [get_clocks req_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Holding test_mode high selects scan_clk at the clock muxes and forces the
# idle gates open. With scan_en high the OCCs pass scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The OCC output OR joins a functional and a scan branch whose gate enables
# come from select flops that the timer cannot resolve. Shift holds the
# functional select flops cleared, so that branch is closed and its OR
# input is held low to keep core_clk and req_clk off the chains.
set_case_analysis 0 [get_pins u_core.u_occ_core.u_merge/A]
set_case_analysis 0 [get_pins u_core.u_occ_req.u_merge/A]

# Derates and design rules
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# Board and tester
set_input_transition 0.5 [all_inputs]
set_load 10.0 [get_ports {req_clk_out req_valid req_throttle req_data[*]}]
set_load 10.0 [get_ports {spi_miso scan_out[*]}]

# Tester inputs
set tester_inputs [get_ports {scan_in[*] obj_valid obj_data[*] spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -max 15.0 $tester_inputs
set_input_delay -clock scan_clk -min 5.0 $tester_inputs

# Tester outputs
# Only scan_out is compared, but every output is held to the same strobe.
# req_clk_out carries scan_clk itself here.
set tester_outputs [get_ports {scan_out[*] spi_miso req_clk_out req_valid req_throttle req_data[*]}]
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs

# Asynchronous reset
# The tester holds rst_n high, but it stays bounded as in functional mode.
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# OCC select crossings
# Each OCC's functional select flops, on the falling functional edge, feed
# the scan branch gate on scan_clk. They are bounded by one core period,
# and hold is not checked between the asynchronous clocks.
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks {core_clk req_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {core_clk req_clk}] -to [get_clocks scan_clk]
