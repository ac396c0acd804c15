# Fill, supply connections and the final database and netlist

source [file join [file dirname [info script]] late.tcl]

open_built_stage route
set directory [stage_dir final]

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]

save_stage final
write_verilog [file join $directory $design.v]

