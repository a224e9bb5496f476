# Padma-RRC functional mode: test_mode and scan_en low

# Clocks
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_clock_uncertainty -setup 0.2495 [get_clocks core_clk]

create_clock -name req_clk -period 12.475 [get_ports req_clk]
set_clock_uncertainty -setup 0.3743 [get_clocks req_clk]

# The request bus is timed against its forwarded clock at the east pad
create_generated_clock -name req_clk_out -source [get_ports req_clk] -combinational [get_ports req_clk_out]
set_clock_uncertainty -setup 0.3743 [get_clocks req_clk_out]

create_clock -name obj_clk -period 24.95 [get_ports obj_clk]
set_clock_uncertainty -setup 0.7485 [get_clocks obj_clk]

create_clock -name sclk -period 100.0 [get_ports sclk]
set_clock_uncertainty -setup 3.0 [get_clocks sclk]

# scan_clk clocks no register here, but it is the tester's strobe for the
# scan ports below
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Holding test_mode low selects obj_clk and sclk at the clock muxes, opens
# the OCC pulse gates and leaves the idle gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates and design rules
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# Board
# Every input pad sees a 0.5 ns edge from the board. The request bus drives
# 10 pF, and spi_miso and the scan outputs are taken at 10 pF, the largest
# load in the 4 mA pad's tables.
set_input_transition 0.5 [all_inputs]
set_load 10.0 [get_ports {req_clk_out req_valid req_throttle req_data[*]}]
set_load 10.0 [get_ports {spi_miso scan_out[*]}]

# Object bus, DDR, edge-aligned to obj_clk
set object_inputs [get_ports {obj_valid obj_data[*]}]
set_input_delay -clock obj_clk -max 6.2 $object_inputs
set_input_delay -clock obj_clk -min 1.5 $object_inputs
set_input_delay -clock obj_clk -clock_fall -max 6.2 -add_delay $object_inputs
set_input_delay -clock obj_clk -clock_fall -min 1.5 -add_delay $object_inputs

# Request bus, launched on the rising req_clk edge and taken by the board on
# the next rising edge of req_clk_out
set request_outputs [get_ports {req_valid req_throttle req_data[*]}]
set_output_delay -clock req_clk_out -max 5.6 $request_outputs
set_output_delay -clock req_clk_out -min -1.0 $request_outputs

# SPI, mode 0
# The master changes spi_mosi and spi_cs_n after its falling sclk edge. The
# slave launches spi_miso on a rising edge and the master samples it on the
# next rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock sclk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]

# Scan ports
# The tester drives scan_in and compares scan_out only in shift mode. Here
# scan_in reaches the chain heads in every domain with no clock of its own,
# so it is bounded by one core period like an asynchronous input. The chain
# ends carry functional data that nobody samples, so scan_out keeps the
# tester's strobe and is then cut.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 8.3167 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_output_delay -clock scan_clk -max 10.0 $scan_outputs
set_output_delay -clock scan_clk -min 0.0 $scan_outputs
set_false_path -to $scan_outputs

# Asynchronous reset
# rst_n is asserted at any time. It is released through a reset synchronizer
# in each clocked domain and directly in the SPI slave, whose clock stops
# between frames, so it gets a bound of one core period instead of a clock.
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Every crossing touches the core domain. It enters a two-flop or reset
# synchronizer, or carries words that are held until a synchronized toggle
# has passed. Each path is bounded by one core period, so that Gray-coded
# bits and held words arrive within a cycle of the receiving side, and hold
# is not checked between the asynchronous clocks.
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {req_clk obj_clk sclk}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks {req_clk obj_clk sclk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {req_clk obj_clk sclk}]
set_false_path -hold -from [get_clocks {req_clk obj_clk sclk}] -to [get_clocks core_clk]

# One scan chain runs through both the object and SPI domains. Its shift
# paths are idle with scan_en low, but the kit's scan flops check their scan
# input whatever the enable, so those paths are bounded like the crossings.
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks obj_clk] -to [get_clocks sclk]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks obj_clk]
set_false_path -hold -from [get_clocks obj_clk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks obj_clk]
