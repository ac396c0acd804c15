# Setup and hold repair on the built tree

source [file join [file dirname [info script]] late.tcl]

open_built_stage chain_order
estimate_parasitics -placement
summarize_stage post_cts summary_before.txt

buffer_ports
repair_design_with_test_ports
repair_timing -setup -setup_margin $setup_margin
with_delay_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
global_connect
check_placement -verbose -report_file_name [file join [stage_dir post_cts] check_placement.rpt]

estimate_parasitics -placement
summarize_stage post_cts
report_paths post_cts
save_stage post_cts
