include = "signoff/padma_rrc.limits.toml"
design = "fixes/design48.json"

[files]
synth = "build/padma_rrc/1_synth.v"
def = "build/padma_rrc/6_final.def"
gds = "build/padma_rrc/6_final.gds"

# The layout export needs the pad and bond-pad views besides the kit's tech
# and cell LEFs, the same files that the flow reads
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The request path: the packet FIFO filled with req_clk running, over every
# link and over alternating link sets, and with req_clk stopped, req_throttle
# after rst_n, and one ignored update from a bank pair
[[extra_bench]]
top = "request_flow_tb"
files = ["tests/extra_bench/request_flow_tb.sv"]
plusargs = ["+test=full_packet_fifo"]

[[extra_bench]]
top = "request_flow_tb"
files = ["tests/extra_bench/request_flow_tb.sv"]
plusargs = ["+test=full_packet_fifo_mixed"]

[[extra_bench]]
top = "request_flow_tb"
files = ["tests/extra_bench/request_flow_tb.sv"]
plusargs = ["+test=full_packet_fifo_stopped"]

[[extra_bench]]
top = "request_flow_tb"
files = ["tests/extra_bench/request_flow_tb.sv"]
plusargs = ["+test=throttle_after_reset"]

[[extra_bench]]
top = "request_flow_tb"
files = ["tests/extra_bench/request_flow_tb.sv"]
plusargs = ["+test=ignored_link_pair"]

# Corners, with the IO pads' Liberty at each
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[timing]
max_fanout = 8

# Board loads that the specification leaves to the project: an SPI master on
# the same board and a tester channel, each taken at 10 pF, the end of the
# 4 mA pad's tables
[[timing.port]]
name = ["spi_miso", "scan_out*"]
load_ff = 10000

# Tester timing in both test modes: scan_clk at 25 MHz, inputs driven 5 to
# 15 ns after its rising edge at the pins, outputs strobed 10 ns before the
# next rising edge
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["obj_data*", "obj_valid", "spi_cs_n", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["req_data*", "req_valid", "req_throttle", "req_clk_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# In capture the request bus leaves with the capture pulses on its forwarded
# clock, under the functional budget
[[timing.port]]
name = ["req_data*", "req_valid", "req_throttle"]
modes = ["capture"]
output_ns = [-1.0, 5.6]

# Output pads into board loads
[[timing.macro_pin]]
name = ["u_pad_req_clk_out/pad", "u_pad_req_valid/pad", "u_pad_req_throttle/pad", "u_pad_req_data_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the output pads drive 10 pF board loads, above their Liberty capacitance and transition limits but inside their delay tables"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL leaves scan_in unread and ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_obj_fifo.wr_gray", "u_core.u_obj_fifo.event_gray", "u_core.u_obj_fifo.rd_gray",
  "u_core.u_obj_fifo.wr_request", "u_core.u_obj_fifo.rd_request",
  "u_core.u_obj_fifo.u_sync_wr_request.stage2", "u_core.u_obj_fifo.u_sync_rd_request.stage2",
  "u_core.u_pkt_fifo.published_gray", "u_core.u_pkt_fifo.packets_read_gray", "u_core.u_pkt_fifo.rd_gray",
  "u_core.u_pkt_fifo.wr_request", "u_core.u_pkt_fifo.rd_request",
  "u_core.u_pkt_fifo.u_sync_wr_request.stage2", "u_core.u_pkt_fifo.u_sync_rd_request.stage2",
  "u_core.u_spi_slave.req_toggle", "u_core.u_cfg_regs.spi_done_toggle",
  "u_core.u_scoreboard.throttle_core",
]
reason = "Gray-coded FIFO pointers and event counts, the FIFO reset request and acknowledge levels, the SPI request and done toggles and the throttle level, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
reason = "the SPI request words are held in the sclk domain from before the request toggle changes until the done toggle returns, and the core takes them only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_regs.spi_read_data"]
reason = "the read data is held in the core domain from before the done toggle changes until the next request, and the SPI slave loads it only after the toggle has passed its synchronizer"

# The soft-reset bits assert a domain's reset synchronizer directly
[[crossing]]
scheme = "reset"
from = ["u_core.u_cfg_regs.control"]
modes = ["func"]
reason = "the soft-reset bits of the control register assert the object and request domain resets through their reset synchronizers"

# The SPI slave's flops take rst_n without a synchronizer. Listed first, so
# that the reset entries below keep the reset synchronizers only.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "sclk runs only inside a frame and the first frame starts at least 1 us after rst_n is released, so no sclk edge comes near the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is released through a reset synchronizer in each clocked domain and in each OCC"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync_*", "u_core.u_occ_*"]
modes = ["shift", "capture"]
reason = "the tester holds rst_n high in both test modes, and the reset synchronizers are kept off the scan chains, so they are as in functional mode"

# Scan outputs in the modes where the tester does not read them
[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the tester compares scan_out only in shift mode, on scan_clk, so the chain ends are cut in the other modes"

# The kit's extra rules run too, the front-end fill's end-cap rule (GFil.j)
# among them. A --release run leaves them out above 10,000 cells, so the
# level is signed off by a plain run.
[decks]
extra_rules = true
