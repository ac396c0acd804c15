# Abstract LEF and netlist of the final database

source [file join [file dirname [info script]] common.tcl]

set thread_count $::env(VIEWS_THREADS)
set_thread_count $thread_count
read_db $::env(VIEWS_DB)
set directory $::env(VIEWS_DIR)

# Every layer that the block uses is closed over the whole outline, so the top
# routes nothing across the block and meets the pins at its edges.
write_abstract_lef -bloat_occupied_layers [file join $directory $design.lef]

# fill and taps carry no logic and stay in the GDS only
write_verilog -remove_cells [concat $fill_cells $tap_master] [file join $directory $design.v]
