# Hold repair under the shift constraints, which time the ring and core clocks together

source [file join [file dirname [info script]] late.tcl]

set sdc_files $shift_sdc_files
open_built_stage post_cts
set directory [stage_dir shift_hold]
estimate_parasitics -placement
constraints_on_wires
estimate_parasitics -placement
summarize_stage shift_hold summary_before.txt

with_delay_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
global_connect
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]

estimate_parasitics -placement
summarize_stage shift_hold
report_paths shift_hold
save_stage shift_hold
