# Detailed route on the global route's guides

source [file join [file dirname [info script]] late.tcl]

open_built_stage global_route
set directory [stage_dir route]
if {![grt::have_routes]} {
    read_guides [file join [stage_dir global_route] $design.guide]
}

detailed_route -output_drc [file join $directory drc.rpt] -or_seed $route_seed -verbose 1
set antenna_count [check_antennas -report_file [file join $directory antenna.rpt]]
puts "antenna violations: $antenna_count"
save_stage route
