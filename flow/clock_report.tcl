# Clock insertion and skew at the registers and the macros' clock pins, and the macros' clock gates, one corner a session

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CLOCK_CORNER)
set corners [list $corner]
set ::clock_tree_built 1

# a database, or a DEF with the kit's LEF
if {[file extension $::env(CLOCK_DB)] eq ".def"} {
    read_libraries 1
    read_def $::env(CLOCK_DB)
} else {
    read_libraries 0
    read_db $::env(CLOCK_DB)
}
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# a routed tree is extracted, one placed is estimated
set root [[$block findBTerm $clock_pin] getNet]
if {[$root getWire] ne "NULL"} {
    set spef [file rootname $::env(CLOCK_REPORT)]_$corner.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef
} else {
    estimate_parasitics -placement
}

# Arrivals are the late ones, derate included, so that insertion is not
# understated. Skew is their spread within each clock.
set failures 0
set report [open $::env(CLOCK_REPORT) a]
puts $report [format "%-6s %-9s %-6s %7s %9s %9s %9s" corner clock sinks count first_ps last_ps spread_ps]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    array unset arrivals
    array set arrivals {flops {} macros {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [expr {[string match fakeram* [get_property [get_property $pin instance] ref_name]] ? "macros" : "flops"}]
        lappend arrivals($kind) [get_property $pin arrival_max_rise]
    }
    # a macro clock pin that no clock reaches is a fault of its own
    foreach cell [get_cells -hier -filter "ref_name =~ fakeram*"] {
        set pin [get_pins -of_objects $cell -filter "name == clk"]
        if {[llength [get_property $pin clocks]] == 0} {
            puts $report "FAIL unclocked [get_full_name $pin]"
            incr failures
        }
    }
    set all {}
    foreach kind {flops macros} {
        set values [lsort -real $arrivals($kind)]
        if {[llength $values] == 0} {
            continue
        }
        lappend all {*}$values
        puts $report [format "%-6s %-9s %-6s %7d %9.1f %9.1f %9.1f" $corner $clock_name $kind [llength $values] \
            [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    set all [lsort -real $all]
    set insertion [lindex $all end]
    set skew [expr {[lindex $all end] - [lindex $all 0]}]
    set verdict [expr {$insertion <= $clock_insertion_limit && $skew <= $clock_skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts $report [format "%s %s %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $verdict $corner $clock_name $insertion $clock_insertion_limit $skew $clock_skew_limit]
}

# The net that a pin's signal starts on, before any buffers, inverters that
# repair put in pairs, or the hold repair's delay cells: the farthest net back
# through them that an even number of inverters separates from the pin.
proc source_net {net} {
    set source $net
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(CK)?INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB[0-9]xp)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {!$inverted && $net ne "NULL"} {
            set source $net
        }
    }
    return $source
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "nothing" : [plain_name [$net getName]]}]
}

proc gate_failure {kind macro text} {
    puts $::report "FAIL $::corner $kind [plain_name [$macro getName]]: $text"
    incr ::failures
}

# Each macro's clock pin is driven by a clock gate of its own: the gate's
# output holds that pin alone, its clock comes from the clock port through
# buffers alone, its enable is the macro's chip enable and its test enable the
# scan enable, each allowing for the buffers that repair put ahead of a pin.
puts $report [format "%-6s %-24s %-22s %7s %10s %10s" corner macro gate slew_ps setup_ps hold_ps]
set clock_port_net [source_net $root]
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set gate_failures $failures
set sizes {}
set macro_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set net [[$macro findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set what [expr {$driver eq "NULL" ? "no cell" : [[[$driver getInst] getMaster] getName]}]
        gate_failure macro_gate $macro "clock pin on [net_name $net], driven by $what"
        continue
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads != 1} {
        gate_failure macro_gate $macro "gate [plain_name [$gate getName]] drives $loads pins"
    }
    set clock_net [source_net [[$gate findITerm CLK] getNet]]
    if {$clock_net ne $clock_port_net} {
        gate_failure gate_clock $macro "gate clock from [net_name $clock_net], not through buffers from $clock_pin"
    }
    set enable_net [source_net [[$gate findITerm ENA] getNet]]
    set chip_enable_net [source_net [[$macro findITerm ce_in] getNet]]
    if {$enable_net eq "NULL" || $enable_net ne $chip_enable_net} {
        gate_failure gate_enable $macro "gate enable on [net_name $enable_net], ce_in on [net_name $chip_enable_net]"
    }
    set test_net [source_net [[$gate findITerm SE] getNet]]
    if {$test_net ne [source_net $scan_net]} {
        gate_failure gate_test $macro "gate test enable on [net_name $test_net], not on $scan_enable_port"
    }
    dict incr sizes [string map {_ASAP7_75t_L "" _ASAP7_75t_SL ""} $master]

    # the enable's clock gating checks and the slew at the macro's clock pin
    set gate_name [plain_name [$gate getName]]
    set enable_pin [get_pins $gate_name/ENA]
    set slacks {}
    foreach delay {max min} {
        set path_end [lindex [find_timing_paths -path_delay $delay -to $enable_pin] 0]
        if {$path_end eq ""} {
            gate_failure gate_enable $macro "no $delay path to the gate enable"
            lappend slacks nan
        } else {
            lappend slacks [get_property $path_end slack]
        }
    }
    set slew [get_property [get_pins [plain_name [$macro getName]]/clk] slew_max_rise]
    puts $report [format "%-6s %-24s %-22s %7.1f %10.1f %10.1f" $corner [plain_name [$macro getName]] $master \
        $slew {*}$slacks]
}
if {$macro_count == 0} {
    puts $report "FAIL $corner macro_gates no macro found"
    incr failures
} elseif {$failures == $gate_failures} {
    puts $report "PASS $corner macro_gates $macro_count macros, each on a clock gate of its own ([join $sizes { }])"
}
close $report
if {$failures > 0} {
    error "$failures clock checks failed at $corner"
}
