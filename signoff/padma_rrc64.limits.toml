# Padma-RRC 64-link derivative sign-off limits, from the block implementation
# specification. One level: the chip, flat, with its pad ring, on the outline
# and pads of release 1.x.

kind = "block"
kit = "ihp-sg13g2"

# Planned size at 64 links, the specification's planned link count. The trial
# syntheses gave 8.5% more cells at 64 links than at 48, and release 1.0 at
# 48 links holds 37,738 logic cells as sign-off counts them.
cells = 41000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# Crossings and asynchronous inputs are bounded by the fastest clock's period.
max_delay_ns = 8.3167

# Clocks by mode. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2495]

[[timing.clock]]
name = ["req_clk"]
modes = ["func", "capture"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = ["req_clk_out"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = ["obj_clk"]
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.7485]

[[timing.clock]]
name = ["sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Any other clock that captures data: at least the fastest clock's uncertainty.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2495]

# West: object bus, DDR, edge-aligned to obj_clk.
[[timing.port]]
name = ["obj_data*", "obj_valid"]
modes = ["func"]
input_ns = [1.5, 6.2]
both_edges = true
against = "pin"

# East: request bus, SDR, launched with the forwarded req_clk_out into
# 10 pF board loads; budgets against the forwarded clock at the pads.
[[timing.port]]
name = ["req_data*", "req_valid", "req_throttle", "req_clk_out"]
load_ff = 10000

[[timing.port]]
name = ["req_data*", "req_valid", "req_throttle"]
modes = ["func"]
output_ns = [-1.0, 5.6]
against = "pin"

# South: SPI slave, mode 0.
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 45.0]
against = "pin"

# Sustained throughput, printed by the testbench's workload run.
[[goal]]
figure = "bench_crossings_per_object"
max = 1.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 2.0

[[goal]]
figure = "bench_req_cycles_per_packet"
max = 4.0

# Die outline of release 1.x, kept so that its boards take the derivative.
# The 27 pads of the east edge set 2800 um square.
[[goal]]
figure = "die_area_um2"
max = 7840000
