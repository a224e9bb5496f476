# The 64-link chip: settings over the 48-link chip's
# (flow/padma_rrc/setup.tcl sources this file last)

set result_dir build/padma_rrc64
set report_dir $result_dir/reports

# Floorplan
set macro_plan flow/padma_rrc64/macros.tcl
set channel_middle 696.5
set block_gap 100.0
set block_west_gap 0.0
set packet_top 621.6

# Spare cells
set spare_plan flow/padma_rrc64/spares.tcl
set spare_columns 7
set spare_rows 6
set spare_margin 150.0
set spare_search 120.0

# Placement
set place_density 0.45
set behind_row_depth 0.0

# Routing
# The region banks' write data runs along the north edge to both banks,
# and with 15% in hand one such net, a 650 um wire behind the smallest
# buffer, ended 15% over the slow corner's slew limit at sign-off, so
# repair keeps 25% as in the clock-gated layout.
set route_repair_margin 25
