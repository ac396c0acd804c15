# Clock insertion and skew at the registers and the macros' clock pins, one corner a session

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CLOCK_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
read_libraries 0
read_db $::env(CLOCK_DB)
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# a routed tree is extracted, one placed is estimated
set root [[[ord::get_db_block] findBTerm $clock_pin] getNet]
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
close $report
if {$failures > 0} {
    error "$failures clock limits missed at $corner"
}
