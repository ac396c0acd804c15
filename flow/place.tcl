# Placement repair and detailed placement around the fixed bit slices

source [file join [file dirname [info script]] common.tcl]

open_stage stitch
set directory [stage_dir place]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]
global_connect

# timing at the slow corner with the constraints' derates and uncertainty
report_stage place
set worst [open [file join $directory worst_paths.txt] w]
puts $worst [format "%-10s %-6s %-60s %s" slack_ps depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $report_path_count -sort_by_slack] {
    set depth 0
    foreach point [lrange [get_property $path_end points] 1 end] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr depth
        }
    }
    puts $worst [format "%-10.1f %-6d %-60s %s" [get_property $path_end slack] $depth \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $worst
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > [file join $directory setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 > [file join $directory hold_paths.rpt]
report_cell_usage > [file join $directory cell_usage.rpt]

save_stage place
write_verilog [file join $directory $design.v]
