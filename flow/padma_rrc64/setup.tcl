# Release 2.0, the 64-link derivative: settings over release 1.x's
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
