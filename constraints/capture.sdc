# Padma-RRC at-speed capture mode: test_mode high, scan_en low

# Clocks
# Each OCC lets two functional-rate pulses into its own domain, so the core
# and request domains are timed at their functional periods. The object and
# SPI domains capture on scan_clk. The tester runs at 25 MHz, drives its
# inputs 5 to 15 ns after the rising scan_clk edge at the pins and strobes
# the outputs 10 ns before the next rising edge.
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_clock_uncertainty -setup 0.2495 [get_clocks core_clk]

create_clock -name req_clk -period 12.475 [get_ports req_clk]
set_clock_uncertainty -setup 0.3743 [get_clocks req_clk]

# The request bus is timed against its forwarded clock, which carries the
# capture pulses
create_generated_clock -name req_clk_out -source [get_ports req_clk] -combinational [get_ports req_clk_out]
set_clock_uncertainty -setup 0.3743 [get_clocks req_clk_out]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Holding test_mode high selects scan_clk at the clock muxes and forces the
# idle gates open. With scan_en low the OCC scan branches are closed, and
# the timer sees that through their gate enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates and design rules
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# Board and tester
set_input_transition 0.5 [all_inputs]
set_load 10.0 [get_ports {req_clk_out req_valid req_throttle req_data[*]}]
set_load 10.0 [get_ports {spi_miso scan_out[*]}]

# Object bus and SPI, from the tester
set tester_inputs [get_ports {obj_valid obj_data[*] spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -max 15.0 $tester_inputs
set_input_delay -clock scan_clk -min 5.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [get_ports spi_miso]
set_output_delay -clock scan_clk -min 0.0 [get_ports spi_miso]

# Request bus, as in functional mode
set request_outputs [get_ports {req_valid req_throttle req_data[*]}]
set_output_delay -clock req_clk_out -max 5.6 $request_outputs
set_output_delay -clock req_clk_out -min -1.0 $request_outputs

# Scan ports
# The tester drives scan_in and compares scan_out only in shift mode. In
# capture scan_in reaches the chain heads of all three clocks, so it is
# bounded by one core period like an asynchronous input. The chain ends are
# read only after scan_en has risen again, so scan_out keeps the tester's
# strobe and is then cut.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 8.3167 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_output_delay -clock scan_clk -max 10.0 $scan_outputs
set_output_delay -clock scan_clk -min 0.0 $scan_outputs
set_false_path -to $scan_outputs

# Asynchronous reset
# The tester holds rst_n high, but it stays bounded as in functional mode.
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# The functional crossings stay, with the object FIFO and the SPI handshake
# now between scan_clk and the core domain. Each path is bounded by one
# core period, and hold is not checked between the asynchronous clocks.
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {req_clk scan_clk}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks {req_clk scan_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {req_clk scan_clk}]
set_false_path -hold -from [get_clocks {req_clk scan_clk}] -to [get_clocks core_clk]
