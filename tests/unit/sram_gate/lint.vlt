`verilator_config
// simulation models of the kit cells and macros
lint_off -rule LATCH -file "*tb/models/icg_cell.v"
lint_off -rule DECLFILENAME -file "*tb/models/*"
