# Timing-driven global placement with the scan flops in place

source [file join [file dirname [info script]] common.tcl]

open_stage scan

global_placement -timing_driven -density $place_density -random_seed $place_seed

set directory [stage_dir global_place]
report_stage global_place
report_checks -path_delay max -group_path_count 5 -format end > [file join $directory setup_ends.rpt]
save_stage global_place
write_verilog [file join $directory $design.v]
