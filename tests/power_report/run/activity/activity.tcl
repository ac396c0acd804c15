set "::so::activity(core_clk)" {2.24972e+09 0.499437}
set "::so::activity(u_seqbuf_0.u_macro.ce_in)" {2.97523e+06 0.0177644}
set "::so::activity(u_seqbuf_0.u_macro.clk)" {2.24972e+09 0.499437}
set "::so::activity(u_dline_0.u_macro.ce_in)" {1.59852e+08 0.547827}
set "::so::activity(u_dline_0.u_macro.clk)" {2.24972e+09 0.499437}
set "::so::activity(u_cic_decim.g_integ\[0\].integ_i\[21\]$_DFF_P_.CLK)" {2.13201e+08 0.0473305}
set "::so::activity(u_cic_decim.g_integ\[0\].integ_i\[21\]$_DFF_P_.QN)" {1.8564e+06 0.381988}
set "::so::activity(u_bin_out.count\[0\]$_SDFFE_PP0P_.CLK)" {2.24972e+09 0.499437}
set "::so::activity(u_bin_out.count\[0\]$_SDFFE_PP0P_.QN)" {1.2e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
