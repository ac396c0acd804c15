# Liberty timing view of the final database, one corner a session

source [file join [file dirname [info script]] common.tcl]

# OpenROAD's model writer merges the arrivals of every corner loaded, so a fast
# view written beside the slow corner takes the slow clock-to-output. Each view
# is written in a session that has read only its own corner's libraries.
set corner $::env(VIEWS_CORNER)
set corners [list $corner]
set thread_count $::env(VIEWS_THREADS)
set sdc_files $::env(VIEWS_SDC)
set ::clock_tree_built 1
read_libraries 0
read_db $::env(VIEWS_DB)
read_constraints
set_propagated_clock [all_clocks]

set directory $::env(VIEWS_DIR)
read_spef -corner $corner [file join $directory $design.spef]

# block timing at this corner, for comparison with the model's arcs
report_checks -path_delay max -corner $corner -group_path_count 3 > [file join $directory paths_$corner.rpt]
report_checks -path_delay min -corner $corner -group_path_count 3 >> [file join $directory paths_$corner.rpt]

# The model writer sets the port delays, loads and derates of the SDC aside
# and times every input from zero, so the arcs do not depend on how the port
# budgets refer to the clock. Driving cells are not set aside.
write_timing_model -corner $corner -library_name ${design}_$corner [file join $directory ${design}_$corner.lib]
