# Hand-off SDC of one corner, with the port budgets as plain numbers

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEWS_CORNER)
set corners [list $corner]
set thread_count $::env(VIEWS_THREADS)
set directory $::env(VIEWS_DIR)
read_libraries
read_verilog [file join $directory $design.v]
link_design $design
read_spef [file join $directory $design.spef]

# The functional constraints are read whole, drivers included, after the SPEF,
# so that the mean clock arrival is the one that a session of the netlist and
# SPEF sees. The helper that they source measures it only behind a built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_FUNC_SDC)

set draft [file join $directory ${design}_$corner.draft.sdc]
write_sdc -no_timestamp $draft

# A reference pin counts every maximum delay from its late arrival and every
# minimum from its early one, for inputs and outputs alike. These are the
# numbers that replace it.
proc pin_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
        error "no rising clock arrives at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# the register nearest the mean arrival of each clock, as the SDC chose it
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] 3]
    set reference [get_full_name $pin]
    set clock_of($reference) $name
    set mean($name) [mean_clock_arrival $name]
    set early($reference) [pin_arrival $pin min]
    set late($reference) [pin_arrival $pin max]
}

proc delay_offset {command side reference} {
    if {![info exists ::clock_of($reference)]} {
        error "$reference is no clock's reference register"
    }
    set arrival [expr {$side eq "max" ? $::late($reference) : $::early($reference)}]
    return [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
}

set lines {}
set replaced 0
set file [open $draft]
foreach line [split [read $file] \n] {
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command delay before reference after]} {
        lappend lines $line
        continue
    }
    set sides {min max}
    if {[regexp { -(min|max)( |$)} $before -> side]} {
        set sides $side
        regsub { -(min|max)( |$)} $before { } before
    }
    foreach side $sides {
        set value [expr {$delay + [delay_offset $command $side $reference]}]
        lappend lines [format "%s %.4f %s -%s -add_delay %s" $command $value \
            [string trim [regsub { -add_delay} $before {}]] $side $after]
    }
    incr replaced
}
close $file
if {$replaced == 0} {
    error "no port delay of $draft has a reference pin"
}
if {[string match "*-reference_pin*" [join $lines \n]]} {
    error "a reference pin of $draft was not replaced"
}

set header [list "# $design functional mode at [string toupper $corner], for the netlist and SPEF of the hand-off views" \
    "# Written by flow/views_sdc.tcl from [file tail $::env(VIEWS_FUNC_SDC)], times in ps."]
foreach reference [lsort [array names clock_of]] {
    set name $clock_of($reference)
    set summary [format "%s reaches its registers at %.1f on average. %s, the nearest, sees it at %.1f early and %.1f late." \
        $name $mean($name) [plain_name $reference] $early($reference) $late($reference)]
    lappend header "# $summary"
    puts "$corner $summary"
}
lappend header "# Each port budget counts from that register, as sign-off counts it: a maximum from its late arrival, a minimum from its early one."

set output [open [file join $directory ${design}_$corner.sdc] w]
puts $output [join $header \n]
puts $output [join $lines \n]
close $output
file delete $draft
puts "$replaced port delays written as numbers"
