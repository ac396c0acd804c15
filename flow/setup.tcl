# Read the kit, the macros and the synthesized netlist

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist_file
link_design $design
read_constraints

puts "netlist $netlist_file: [llength [[ord::get_db_block] getInsts]] instances"
save_stage setup 0
