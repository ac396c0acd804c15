# Placement repair and detailed placement around the fixed bit slices and spares

source [file join [file dirname [info script]] common.tcl]

open_stage spares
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

# worst setup slack into and out of each group of sliced registers
array set slice_cells {}
set map [open [file join [stage_dir slice] ${design}_slices.csv]]
foreach line [split [read $map] \n] {
    if {[regexp {^([^#,][^,]*),([^,]+),} $line -> name group] && $name ne "instance"} {
        lappend slice_cells($group) $name
    }
}
close $map
set slices [open [file join $directory slice_timing.txt] w]
puts $slices [format "%-22s %6s %12s %12s" group bits into_ps out_of_ps]
foreach group [lsort [array names slice_cells]] {
    set cells [get_cells $slice_cells($group)]
    set slack_in [get_property [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects $cells -filter "direction == input"]] 0] slack]
    set slack_out [get_property [lindex [find_timing_paths -path_delay max -from $cells] 0] slack]
    puts $slices [format "%-22s %6d %12.1f %12.1f" $group [llength $slice_cells($group)] $slack_in $slack_out]
}
close $slices

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > [file join $directory setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 > [file join $directory hold_paths.rpt]
report_cell_usage > [file join $directory cell_usage.rpt]

# Static drop at an assumed activity, with ideal clocks, as an early estimate of sign-off's
set_power_activity -input -activity $power_input_activity
report_power -corner ss > [file join $directory power.rpt]
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0
set summary [open [file join $directory summary.txt] a]
foreach net [list $power_net $ground_net] nominal [list $supply_voltage 0.0] {
    set voltages [file join $directory ir_$net.csv]
    analyze_power_grid -net $net -corner ss -voltage_file $voltages
    set worst 0.0
    set listing [open $voltages]
    gets $listing
    while {[gets $listing line] >= 0} {
        set worst [expr {max($worst, abs([lindex [split $line ,] end] - $nominal))}]
    }
    close $listing
    puts $summary [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $worst / $supply_voltage}]]
}
close $summary

save_stage place
write_verilog [file join $directory $design.v]
