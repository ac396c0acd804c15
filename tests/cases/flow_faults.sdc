# Read after the functional constraints, to see the CI checks of the flow fail

# names a port that does not exist
set_false_path -to [get_ports no_such_port]

# stops the clock of one input register, so its data pins go untimed
set_case_analysis 0 [lindex [get_pins u_sample_in/*/CLK] 0]
