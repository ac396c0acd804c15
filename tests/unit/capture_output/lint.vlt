`verilator_config
// kit cell model, not ours to lint
lint_off -file "*icg_cell.v"
