# Fill, supply connections and the final database, netlist and parasitics

source [file join [file dirname [info script]] late.tcl]

open_built_stage route
set directory [stage_dir final]

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog [file join $directory $design.v]

# The timer takes the extraction only through SPEF, read for each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $directory $design.spef]
set files {}
foreach corner $corners {
    read_spef -corner $corner [file join $directory $design.spef]
    lappend files $corner [file join $directory $design.spef]
}
constraints_on_wires $files
summarize_stage final
report_paths final
