# Abstract LEF, netlist and parasitics of the final database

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

# The abstract and netlist come first, because extraction drops the router's
# patches from the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $directory $design.spef]
