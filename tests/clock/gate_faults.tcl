# A routed DEF with one planted fault for each kind of macro clock gate check

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(FAULT_DEF_IN)
set block [ord::get_db_block]

proc inst_named {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name"
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc gate_of {unit} {
    return [inst_named $unit/u_clock_gate/u_icg]
}

proc macro_of {unit} {
    return [inst_named $unit/u_macro]
}

# macro_gate: the second buffer clocked from its gate's feed, past the gate
set gate [gate_of u_seqbuf_1]
move_pin [macro_of u_seqbuf_1] clk [[$gate findITerm CLK] getNet]

# macro_gate: the fourth buffer on the third buffer's gate, beside its own macro
move_pin [macro_of u_seqbuf_3] clk [[[gate_of u_seqbuf_2] findITerm GCLK] getNet]

# gate_clock: the fifth buffer's gate fed from behind another clock gate
set gated {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_seqbuf_* $name] && ![string match u_dline_* $name]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}
if {$gated eq ""} {
    error "no clock gate outside the macros"
}
move_pin [gate_of u_seqbuf_4] CLK $gated

# gate_enable: the sixth buffer's gate enabled by its write enable
move_pin [gate_of u_seqbuf_5] ENA [[[macro_of u_seqbuf_5] findITerm we_in] getNet]

# gate_test: the first delay line's gate forced open by its own enable
set gate [gate_of u_dline_0]
move_pin $gate SE [[$gate findITerm ENA] getNet]

# The extractor refuses the opens and shorts that the moved pins leave, so
# every wire goes and the report times the placement instead.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(FAULT_DEF_OUT)
