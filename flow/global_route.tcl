# Global route, and repair on its wires

source [file join [file dirname [info script]] late.tcl]

open_built_stage shift_hold
set directory [stage_dir global_route]

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file [file join $directory congestion.rpt] -verbose
estimate_parasitics -global_routing
summarize_stage global_route summary_before.txt

global_route -start_incremental
repair_design_with_test_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_macro_margin $route_hold_margin $macro_hold_uncertainty
detailed_placement
global_route -end_incremental -congestion_report_file [file join $directory congestion_repaired.rpt]
global_connect
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]

estimate_parasitics -global_routing
summarize_stage global_route
report_paths global_route
write_guides [file join $directory $design.guide]
save_stage global_route
