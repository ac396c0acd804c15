# Hold cells, scan links and their clock paths of one stage, timed at FF, for flow/hold_report.py

source [file join [file dirname [info script]] late.tcl]

set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
set database $::env(HOLD_DB)
set wires $::env(HOLD_WIRES)
set prefix $::env(HOLD_OUT)
set thread_count $::env(HOLD_THREADS)
set late_thread_count $::env(HOLD_THREADS)
set hold_cell_pattern {^hold[0-9]+$}
set corner ff

# database or DEF, then the wires that the stage was timed on, as the repair of each mode took them
if {$mode eq "shift"} {
    set sdc_files $shift_sdc_files
}
if {![file exists $database]} {
    error "no database $database"
}
if {[file extension $database] eq ".def"} {
    read_libraries 1
    read_def $database
} else {
    read_libraries 0
    read_db $database
}
set_thread_count $late_thread_count
built_constraints
if {$wires eq "placement"} {
    estimate_parasitics -placement
    if {$mode eq "shift"} {
        constraints_on_wires
        estimate_parasitics -placement
    }
} else {
    if {![file exists $wires]} {
        error "no parasitics $wires"
    }
    foreach wire_corner $corners {
        read_spef -corner $wire_corner $wires
    }
    constraints_on_wires [list ss $wires ff $wires]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The derates stay on the clock paths below the point where launch and capture
# part, and the timer gives back the late and early difference above it.
set sta_crpr_enabled 1

proc csv_line {fields} {
    set quoted {}
    foreach field $fields {
        if {[regexp {[",]} $field]} {
            set field "\"[string map {\" \"\"} $field]\""
        }
        lappend quoted $field
    }
    return [join $quoted ,]
}

proc write_rows {file header rows} {
    set channel [open $file w]
    puts $channel [csv_line $header]
    foreach row $rows {
        puts $channel [csv_line $row]
    }
    close $channel
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# the pin that drives a net: instance and pin, or the input port
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [list [$driver getInst] [[$driver getMTerm] getName]]
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    return {}
}

proc input_pins {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The loads of a net, followed through plain buffers and inverters to the pins
# that they reach, since synthesis drives the macros' inputs from QN through an
# inverter. Hold cells are loads in their own right.
proc reached_pins {net through} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        set name [plain_name [$inst getName]]
        if {![regexp $::hold_cell_pattern $name] && [regexp {^(BUF|INV|HB)} [$master getName]]
                && [output_net $inst] ne "NULL" && [llength $through] < 32} {
            lappend found {*}[reached_pins [output_net $inst] [concat $through [list $name]]]
            continue
        }
        lappend found [list pin $name [[$load getMTerm] getName] [$master getName] [$master isBlock] \
            [join $through " "]]
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} {
            lappend found [list port [$port getName] {} {} 0 [join $through " "]]
        }
    }
    return $found
}

# the repairs' margins, for the report to judge each stage's cells by, and how the timer removes pessimism
set margins {}
foreach name {hold_margin route_hold_margin eco_hold_margin macro_hold_uncertainty} {
    lappend margins [list $name [set ::$name]]
}
lappend margins [list crpr_enabled $sta_crpr_enabled] [list crpr_mode $sta_crpr_mode]
write_rows ${prefix}settings.csv {name value} $margins

# hold cells with their driver and the pins that they reach
set cells {}
set loads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $hold_cell_pattern $name]} {
        continue
    }
    set master [$inst getMaster]
    set area [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    lassign [input_pins $inst] input
    set driver [net_driver [expr {$input eq "" ? "NULL" : [$input getNet]}]]
    if {$driver eq ""} {
        lappend cells [list $name [$master getName] $area none {} {}]
    } elseif {[lindex $driver 0] eq "port"} {
        lappend cells [list $name [$master getName] $area port [lindex $driver 1] {}]
    } else {
        lassign $driver driver_inst driver_pin
        lappend cells [list $name [$master getName] $area [plain_name [$driver_inst getName]] $driver_pin \
            [[$driver_inst getMaster] getName]]
    }
    if {[output_net $inst] ne "NULL"} {
        foreach load [reached_pins [output_net $inst] {}] {
            lappend loads [list $name {*}$load]
        }
    }
}
write_rows ${prefix}cells.csv {cell master area_um2 driver driver_pin driver_master} $cells
write_rows ${prefix}loads.csv {cell kind load pin master block through} $loads

# Clock path of a net, root first: the port (or a tie, on spares), then each
# cell that drives the clock down to it. Gates pass the clock from their CLK pin.
array set clock_path {}
proc clock_path_of {net} {
    if {[info exists ::clock_path($net)]} {
        return $::clock_path($net)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
    }
    lassign $driver inst pin
    if {$inst eq "port"} {
        set path [list $pin]
    } elseif {[llength [input_pins $inst]] == 0} {
        set path [list [plain_name [$inst getName]]]
    } else {
        set inputs [input_pins $inst]
        if {[llength $inputs] > 1} {
            set inputs [$inst findITerm CLK]
        }
        if {[llength $inputs] != 1 || $inputs eq "NULL"} {
            error "no clock input on [$inst getName]"
        }
        set path [concat [clock_path_of [$inputs getNet]] [list [plain_name [$inst getName]]]]
    }
    set ::clock_path($net) $path
    return $path
}

# Each scan flop's SI traced up through buffers and inverters to the pin that drives it.
set flops {}
set scan_inputs {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name [$inst getName]]
    set path [clock_path_of [[$inst findITerm CLK] getNet]]
    set masters {}
    foreach cell [lrange $path 1 end] {
        lappend masters [[[$block findInst $cell] getMaster] getName]
    }
    lappend flops [list $name [join $path " "] [join $masters " "]]
    lappend scan_inputs [get_pins "[$inst getName]/SI"]

    set cells_on_link {}
    set driver [net_driver [[$inst findITerm SI] getNet]]
    while {$driver ne "" && [lindex $driver 0] ne "port"
           && [regexp {^(BUF|HB|INV)} [[[lindex $driver 0] getMaster] getName]]} {
        set cells_on_link [linsert $cells_on_link 0 [plain_name [[lindex $driver 0] getName]]]
        set driver [net_driver [[lindex [input_pins [lindex $driver 0]] 0] getNet]]
    }
    if {$driver eq ""} {
        set launch {{} {} {}}
    } elseif {[lindex $driver 0] eq "port"} {
        set launch [list port [lindex $driver 1] {}]
    } else {
        lassign $driver driver_inst driver_pin
        set launch [list [plain_name [$driver_inst getName]] $driver_pin [[$driver_inst getMaster] getName]]
    }
    set links_of($name) [list $name {*}$launch [join $cells_on_link " "]]
}
write_rows ${prefix}clock.csv {flop clock_path clock_masters} $flops

# Hold at FF on every SI, and each flop's early clock arrival from its setup
# check, where that flop captures. Clock arrivals count from the clock edge.
proc time_scan_inputs {pins corner} {
    set count [expr {[llength $pins] + 1}]
    set result {}
    foreach path_end [find_timing_paths -path_delay max -corner $corner -to $pins \
            -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        regsub {/SI$} [get_full_name [get_property $path_end endpoint]] {} flop
        dict set result $flop early [ps [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]]
    }
    foreach path_end [find_timing_paths -path_delay min -corner $corner -to $pins \
            -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        regsub {/SI$} [get_full_name [get_property $path_end endpoint]] {} flop
        set edge [$path_end target_clk_time]
        set required [$path_end data_required_time]
        set crpr [$path_end check_crpr]
        dict set result $flop hold [list [get_full_name [get_property $path_end startpoint]] [ps [$path_end slack]] \
            [ps [expr {[$path_end data_arrival_time] - $edge}]] [ps [expr {[$path_end target_clk_arrival] - $edge}]] \
            [ps [expr {-$crpr}]] [ps [$path_end margin]] \
            [ps [expr {$required - [$path_end target_clk_arrival] - [$path_end margin] - $crpr}]]]
    }
    return $result
}

# hold slack at FF of every end
set ends {}
foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [ps [$path_end slack]]]
}
write_rows ${prefix}ends.csv {pin slack_ps} $ends

# scan inputs as timed, then without the derates, for what they cost each link
set derated [time_scan_inputs $scan_inputs $corner]
unset_timing_derate
set nominal [time_scan_inputs $scan_inputs $corner]

set links {}
set timed 0
foreach name [lsort [array names links_of]] {
    set row $links_of($name)
    set launch [lindex $row 1]
    foreach timing [list $derated $nominal] {
        lappend row [expr {[dict exists $timing $launch early] ? [dict get $timing $launch early] : ""}]
        if {[dict exists $timing $name hold]} {
            lappend row {*}[dict get $timing $name hold]
        } else {
            lappend row {} {} {} {} {} {} {}
        }
    }
    if {[dict exists $derated $name hold]} {
        incr timed
    }
    lappend links $row
}
set columns {launch_clock_ps startpoint slack_ps arrival_ps capture_clock_ps crpr_ps library_hold_ps uncertainty_ps}
set nominal_columns {}
foreach column $columns {
    lappend nominal_columns nominal_$column
}
write_rows ${prefix}links.csv [list capture launch launch_pin launch_master cells {*}$columns {*}$nominal_columns] $links
puts "$stage $mode: [llength $cells] hold cells, [llength $flops] scan flops, $timed timed scan inputs and [llength $ends] ends at $corner"
