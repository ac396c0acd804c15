# Reads the hand-off netlist with its own SPEF and SDC at SS, as the chip team would

source [file join [file dirname [info script]] common.tcl]

set directory $::env(VIEWS_DIR)
set report_file $::env(CHECK_REPORT)
set failures 0
set report [open $report_file w]
proc result {verdict name detail} {
    puts $::report "$verdict $name $detail"
    puts "$verdict $name $detail"
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

set corners ss
set thread_count $::env(VIEWS_THREADS)
read_libraries
read_verilog [file join $directory $design.v]
link_design $design

# ports against the abstract's pins
set lef_pins [split [string trim [read [set pin_file [open $::env(CHECK_LEF_PINS)]]]] \n]
close $pin_file
set ports {}
foreach port [get_ports *] {
    lappend ports [get_name $port]
}
set missing {}
foreach name $lef_pins {
    if {$name ni $ports} {
        lappend missing $name
    }
}
set extra {}
foreach name $ports {
    if {$name ni $lef_pins} {
        lappend extra $name
    }
}
set verdict [expr {[llength $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0 ? "PASS" : "FAIL"}]
result $verdict netlist_ports "[llength $ports] ports, not in the netlist: [llength $missing] $missing, not in the LEF: [llength $extra] $extra"

# every register of the slice map, by its name in the netlist
array set master_of {}
foreach inst [[ord::get_db_block] getInsts] {
    set master_of([plain_name [$inst getName]]) [$inst getMaster]
}
set listed 0
set not_found {}
set map_file [open $::env(CHECK_SLICE_MAP)]
foreach line [split [read $map_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
        continue
    }
    set name [lindex [split $line ,] 0]
    incr listed
    if {![info exists master_of($name)] || ![$master_of($name) isSequential]} {
        lappend not_found $name
    }
}
close $map_file
set verdict [expr {$listed > 0 && [llength $not_found] == 0 ? "PASS" : "FAIL"}]
result $verdict netlist_slices "$listed registers in the slice map, not flops of the netlist: [llength $not_found] [lrange $not_found 0 9]"

# Every net of the netlist must have its parasitics, and every SDC line must run.
read_sdc [file join $directory ${design}_ss.sdc]
read_spef [file join $directory $design.spef]
# Outputs that drive nothing have no wire and count for nothing here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set dangling 0
set unannotated {}
foreach line [split [string trim $annotation] \n] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr dangling
    } else {
        lappend unannotated $name
    }
}
set verdict [expr {[llength $unannotated] == 0 ? "PASS" : "FAIL"}]
result $verdict spef_annotation "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 9], $dangling outputs that drive nothing"

close $report

if {$failures > 0} {
    error "$failures checks of the netlist failed"
}
