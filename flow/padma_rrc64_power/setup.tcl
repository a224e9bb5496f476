# Release 3.0, release 2.1's function with clock gates: release 2.0's
# floorplan, spares and settings, in its own folder

source flow/padma_rrc64/setup.tcl

set result_dir build/padma_rrc64_power
set report_dir $result_dir/reports

# Clock gates
set gated_clocks flow/padma_rrc64_power/gated_clocks.tcl
set gate_cell sg13g2_slgcp_1
set gate_pattern {*.u_gate_*.u_cell}
set gate_reach 40.0
set gated_leaf_size 8
set gated_buffer sg13g2_buf_2
set gated_leaf_span 80.0

# Clock trees
# With the register groups' gates, the tree builder stops on core_clk or
# req_clk in its timing-driven build, reporting that the tree does not reach
# its root, also after the stage's fallback without scan_clk's tree. Balanced
# without the data paths it builds every tree, and repair takes up the
# timing afterwards.
set tree_timing 0

# Routing
# The gated trees and enables crowd the channel between bitmap banks 0 and 1,
# and the detailed routes there come out longer than the global ones. With
# 15% in hand, two nets there ended 12% over the slow corner's slew limit
# and one 3% over its capacitance limit at sign-off, so repair keeps 25%.
set route_repair_margin 25
