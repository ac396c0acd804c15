# Setup and hold repair on the built tree

source [file join [file dirname [info script]] common.tcl]

# The port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
open_stage cts
set_thread_count $late_thread_count
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set directory [stage_dir post_cts]
estimate_parasitics -placement
report_stage post_cts
file rename -force [file join $directory summary.txt] [file join $directory summary_before.txt]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]

report_stage post_cts
report_checks -path_delay max -group_path_count 5 -corner ss -fields {fanout capacitance slew} > [file join $directory setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner ff > [file join $directory hold_paths.rpt]
report_cell_usage > [file join $directory cell_usage.rpt]
save_stage post_cts
