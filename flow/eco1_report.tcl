# Timing of the ECO 1 database in one mode, on its own extraction

source [file join [file dirname [info script]] late.tcl]

set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
    set sdc_files $shift_sdc_files
}
set ::build_dir $::env(ECO_BUILD)
set stage eco1
open_built_stage $stage
set directory [stage_dir $stage]
set spef [file join $directory $design.spef]
set spef_files {}
foreach corner $::corners {
    lappend spef_files $corner $spef
}
constraints_on_wires $spef_files
summarize_stage $stage summary_$mode.txt

# slew and capacitance against the libraries' and the SDC's limits
report_check_types -max_slew -max_capacitance -violators > [file join $directory electrical_$mode.rpt]

# every path through the new logic, the ring_clk ends, and the worst of each kind
set new_nets [get_nets eco1_*]
set report [file join $directory paths_$mode.rpt]
report_checks -path_delay max -corner ss -through $new_nets -group_path_count 40 -endpoint_path_count 1 > $report
report_checks -path_delay min -corner ff -through $new_nets -group_path_count 40 -endpoint_path_count 1 >> $report
report_checks -path_delay min -corner ss -through $new_nets -group_path_count 40 -endpoint_path_count 1 >> $report
report_checks -path_delay min -corner ff -to [get_clocks ring_clk] -group_path_count 20 -endpoint_path_count 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap} >> $report
report_checks -path_delay min -corner ff -group_path_count 5 >> $report

# the same as one line a path, for the release record
set table [open [file join $directory ring_paths_$mode.tsv] w]
puts $table "check\tcorner\tslack_ps\tstartpoint\tendpoint"
foreach {check delay corner} {setup max ss hold min ff hold min ss} {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -through $new_nets \
            -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        puts $table [format "%s\t%s\t%.1f\t%s\t%s" $check $corner [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
close $table
