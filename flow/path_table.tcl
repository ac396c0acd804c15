# Setup paths of one stage at SS, every endpoint's worst path and the worst path of each named class, for flow/path_table.py

source [file join [file dirname [info script]] late.tcl]

set stage $::env(PATHS_STAGE)
set report_file $::env(PATHS_REPORT)
set window $::env(PATHS_WINDOW)
set class_file $::env(PATHS_CLASSES)
set corner ss

# Stage database on the wires that its own summary was timed on. Once the tree
# stands, the constraints are read again on those wires, so that the port
# budgets count from the mean clock arrival as the sign-off takes it.
set propagated 1
switch -- $stage {
    global_place - place {
        set propagated 0
        open_stage $stage
        estimate_parasitics -placement
    }
    cts - chain_order - post_cts - shift_hold {
        open_built_stage $stage
        estimate_parasitics -placement
        constraints_on_wires
        estimate_parasitics -placement
    }
    global_route {
        open_built_stage $stage
        if {![grt::have_routes]} {
            read_guides [file join [stage_dir global_route] $design.guide]
        }
        estimate_parasitics -global_routing
        constraints_on_wires
        estimate_parasitics -global_routing
    }
    default {
        open_built_stage $stage
        set spef [file join [stage_dir $stage] $design.spef]
        if {![file exists $spef]} {
            error "no parasitics $spef"
        }
        constraints_on_wires [list ss $spef ff $spef]
    }
}
set_thread_count $::env(PATHS_THREADS)

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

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

# A port is named in:NAME or out:NAME, a pin by its full name.
proc point_name {object direction} {
    if {[get_property $object is_port]} {
        return "$direction:[get_full_name $object]"
    }
    return [plain_name [get_full_name $object]]
}

proc clock_pin_arrival {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_max_rise]
        }
    }
    return ""
}

# Slack, depth and the split of one path. Cell delay runs from the launch clock
# at the register (or from the port's arrival) to the end; depth counts the
# cells after the launching register or port.
proc path_fields {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [point_name $start in]
    set end_name [point_name $end out]
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set first_arrival [get_property $first arrival]

    set launch ""
    if {![string match in:* $start_name]} {
        if {$::propagated} {
            set launch [clock_pin_arrival [[get_property $first pin] instance]]
        } else {
            set launch [expr {[$path_end source_clk_latency] * 1e12}]
        }
    }
    set cell [expr {$launch eq "" ? 0.0 : $first_arrival - $launch}]
    set net 0.0
    set depth 0
    set last_inst ""
    set previous $first_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [expr {$cell + $step}]
            set inst [$pin instance]
            if {$inst ne $last_inst} {
                incr depth
                set last_inst $inst
            }
        } else {
            set net [expr {$net + $step}]
        }
    }

    set capture [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
    set capture_ps [ps $capture]
    set skew ""
    if {[$path_end is_path_delay]} {
        set capture_ps ""
    } elseif {$launch ne ""} {
        set skew [format %.2f [expr {$capture * 1e12 - $launch}]]
    }
    return [list $start_name $end_name [$path_end path_group_name] [ps [$path_end slack]] \
        [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] $depth \
        [format %.2f $cell] [format %.2f $net] \
        [expr {$launch eq "" ? "" : [format %.2f $launch]}] $capture_ps $skew \
        [expr {$launch eq "" ? [format %.2f $first_arrival] : ""}] [ps [$path_end check_crpr]] [ps [$path_end margin]]]
}

set path_columns {start end group slack_ps arrival_ps required_ps depth cell_ps net_ps launch_clock_ps \
    capture_clock_ps skew_ps input_arrival_ps crpr_ps margin_ps}

# every endpoint's worst path, in full within the window
set lines {}
set end_objects {}
set failing 0
set total 0.0
set worst ""
foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [expr {[$path_end slack] * 1e12}]
    set end [get_property $path_end endpoint]
    set end_name [point_name $end out]
    dict set end_objects $end_name $end
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    if {$slack < $window} {
        lappend lines [csv_line [path_fields $path_end]]
    }
}
set endpoint_count [dict size $end_objects]

# worst path of each named class, from its own start and end sets and path group
proc read_classes {file} {
    set channel [open $file]
    set rows {}
    while {[gets $channel line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend rows [split $line \t]
    }
    close $channel
    if {[lindex $rows 0] ne {name group from to}} {
        error "class table $file has no header name, group, from, to"
    }
    return [lrange $rows 1 end]
}

set classes [read_classes $class_file]
# Names match in their plain form and are looked up as the database spells them.
set inst_names {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set inst_names [plain_name [$inst getName]] [$inst getName]
}
set input_names {}
foreach port [all_inputs] {
    lappend input_names [get_full_name $port]
}

set named_lines {}
foreach class $classes {
    lassign $class name group from to
    set options {}
    if {$from ne ""} {
        set cells {}
        dict for {inst_name db_name} $inst_names {
            if {[regexp -- $from $inst_name]} {
                lappend cells $db_name
            }
        }
        set ports {}
        foreach port_name $input_names {
            if {[regexp -- $from "in:$port_name"]} {
                lappend ports $port_name
            }
        }
        set objects [concat [get_cells -quiet $cells] [get_ports -quiet $ports]]
        if {[llength $objects] == 0} {
            lappend named_lines [csv_line [list $name no_start]]
            continue
        }
        lappend options -from $objects
    }
    set ends {}
    dict for {end_name end} $end_objects {
        if {[regexp -- $to $end_name]} {
            lappend ends $end
        }
    }
    if {[llength $ends] == 0} {
        lappend named_lines [csv_line [list $name no_end]]
        continue
    }
    set best ""
    foreach path_end [find_timing_paths -path_delay max -corner $corner {*}$options -to $ends \
            -group_path_count 1 -endpoint_path_count 1] {
        if {![regexp -- $group [$path_end path_group_name]]} {
            continue
        }
        if {$best eq "" || [$path_end slack] < [$best slack]} {
            set best $path_end
        }
    }
    if {$best eq ""} {
        lappend named_lines [csv_line [list $name no_path]]
    } else {
        lappend named_lines [csv_line [list $name found {*}[path_fields $best]]]
    }
}

set report [open $report_file w]
puts $report "\[summary\]"
puts $report "stage $stage"
puts $report "corner $corner"
puts $report "window_ps $window"
puts $report "endpoints $endpoint_count"
puts $report "rows [llength $lines]"
puts $report [format "wns_ps %.2f" $worst]
puts $report [format "tns_ps %.2f" $total]
puts $report "failing $failing"
puts $report "\[ends\]"
puts $report [csv_line $path_columns]
puts $report [join $lines \n]
puts $report "\[named\]"
puts $report [csv_line [list name state {*}$path_columns]]
puts $report [join $named_lines \n]
puts $report "\[end\]"
close $report
puts [format "%s: %d endpoints, %d within %s ps, WNS %.2f ps, TNS %.2f ps, %d failing" $stage $endpoint_count \
    [llength $lines] $window $worst $total $failing]
