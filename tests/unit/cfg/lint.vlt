`verilator_config
// simulation model of the kit clock gate
lint_off -file "*icg_cell.v"
