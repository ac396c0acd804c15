# Slack of every port path in the hand-off netlist, SPEF and SDC of one corner, against the sign-off's

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEWS_CORNER)
set directory $::env(VIEWS_DIR)
set sdc_file $::env(CHECK_SDC)
set signoff_file $::env(CHECK_SIGNOFF)
set tolerance $::env(CHECK_TOLERANCE_PS)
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

# The integrator gets numbers, so no command of the SDC may lean on the sign-off's helper.
set file [open $sdc_file]
set commands [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*#}]
close $file
set helper_words {}
foreach word {-reference_pin at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[string first $word [join $commands \n]] >= 0} {
        lappend helper_words $word
    }
}
result [expr {[llength $helper_words] == 0 ? "PASS" : "FAIL"}] sdc_plain \
    "[file tail $sdc_file], words of the sign-off's helper: [llength $helper_words] $helper_words"

set corners [list $corner]
set thread_count $::env(VIEWS_THREADS)
read_libraries
read_verilog [file join $directory $design.v]
link_design $design
read_spef $::env(CHECK_SPEF)
read_sdc $sdc_file

set port_names {}
foreach port [get_ports *] {
    dict set port_names [get_full_name $port] 1
}

# The sign-off's table holds the worst path to each endpoint. A missing end
# line means that the run stopped before it had written them all.
set signoff {}
set unparsed 0
set complete 0
set file [open $signoff_file]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        end { set complete 1 }
        slack {
            lassign $fields - side check output slack endpoint startpoint
            if {[llength $fields] != 7 || $side ni {min max} || ![string is double -strict $slack]} {
                incr unparsed
                continue
            }
            dict set signoff "$side $endpoint" [list $startpoint [expr {$slack * 1000.0}]]
        }
    }
}
close $file
proc is_port {name} {
    return [dict exists $::port_names $name]
}
set ends {}
dict for {key row} $signoff {
    if {[is_port [lindex $key 1]] || [is_port [lindex $row 0]]} {
        dict set ends $key 1
    }
}
set verdict [expr {$complete && $unparsed == 0 && [dict size $ends] > 0 ? "PASS" : "FAIL"}]
result $verdict signoff_table "[dict size $signoff] endpoints, [dict size $ends] on port paths, lines that do not parse: $unparsed, end line found: $complete"

# the worst path to every endpoint here, as the sign-off lists them
set views {}
set port_ends 0
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [plain_name [get_full_name [get_property $path_end endpoint]]]
        set startpoint [plain_name [get_full_name [get_property $path_end startpoint]]]
        dict set views "$side $endpoint" [list $startpoint [get_property $path_end slack]]
        if {[is_port $endpoint] || [is_port $startpoint]} {
            dict set ends "$side $endpoint" 1
            incr port_ends
        }
    }
}
result [expr {$port_ends > 0 ? "PASS" : "FAIL"}] views_table "[dict size $views] endpoints, $port_ends on port paths"

# Slack of the sign-off's own path, where this session's worst path to the endpoint starts elsewhere
proc path_slack {side endpoint startpoint} {
    set to [get_pins -quiet $endpoint]
    if {[llength $to] == 0} {
        set to [get_ports -quiet $endpoint]
    }
    if {[is_port $startpoint]} {
        set from [list -from [get_ports $startpoint]]
    } else {
        set from [list -through [get_pins -quiet $startpoint]]
    }
    if {[llength $to] == 0 || [llength [lindex $from 1]] == 0} {
        return ""
    }
    set path_end [lindex [find_timing_paths {*}$from -to $to -path_delay $side -group_path_count 1] 0]
    if {$path_end eq ""} {
        return ""
    }
    return [get_property $path_end slack]
}

set port_groups {
    sample {s_axis_* sf_strobe}
    ready m_axis_tready
    bins m_axis_*
    ring ring_*
    scan scan_*
    reset *_rst_n
}
proc port_group {name} {
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return other
}

# Each endpoint of a port path in either table is compared on the sign-off's path to it.
set compared {}
set other_start 0
set largest {0.0 "no path"}
foreach key [lsort [dict keys $ends]] {
    lassign $key side endpoint
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![dict exists $signoff $key]} {
        lassign [dict get $views $key] startpoint ours
        result FAIL port_path_missing [format "%s %s %s -> %s: %.1f ps here, no path to the endpoint in the sign-off's table" \
            $corner $check $startpoint $endpoint $ours]
        continue
    }
    lassign [dict get $signoff $key] startpoint theirs
    if {[dict exists $views $key] && [lindex [dict get $views $key] 0] eq $startpoint} {
        set ours [lindex [dict get $views $key] 1]
    } else {
        set ours [path_slack $side $endpoint $startpoint]
        incr other_start
    }
    if {$ours eq ""} {
        result FAIL port_path_missing [format "%s %s %s -> %s: %.1f ps in the sign-off's table, no such path here" \
            $corner $check $startpoint $endpoint $theirs]
        continue
    }
    set port [expr {[is_port $startpoint] ? $startpoint : $endpoint}]
    if {![is_port $port]} {
        set port [lindex [dict get $views $key] 0]
    }
    set difference [expr {$ours - $theirs}]
    dict lappend compared "$check [port_group $port]" [list $difference $ours $theirs]
    if {abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference "$check $startpoint -> $endpoint"]
    }
    if {abs($difference) > $tolerance} {
        result FAIL port_slack_diff [format "%s %s %s -> %s: %.1f ps here, %.1f ps in sign-off, %+.1f ps apart" \
            $corner $check $startpoint $endpoint $ours $theirs $difference]
    }
    if {$ours < 0 || $theirs < 0} {
        result FAIL port_slack_negative [format "%s %s %s -> %s: %.1f ps here, %.1f ps in sign-off" \
            $corner $check $startpoint $endpoint $ours $theirs]
    }
}

# each group of ports, setup and hold
foreach group [concat [dict keys $port_groups] other] {
    foreach check {setup hold} {
        if {![dict exists $compared "$check $group"]} {
            continue
        }
        set rows [dict get $compared "$check $group"]
        set differences [lsort -real [lmap row $rows {lindex $row 0}]]
        set ours [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
        set theirs [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
        set verdict [expr {abs([lindex $differences 0]) <= $tolerance && abs([lindex $differences end]) <= $tolerance
            && $ours >= 0 && $theirs >= 0 ? "PASS" : "FAIL"}]
        result $verdict port_slack [format "%s %s %s: %d paths, %+.1f to %+.1f ps from sign-off (tolerance %.1f), least slack %.1f ps, sign-off %.1f ps" \
            $corner $check $group [llength $rows] [lindex $differences 0] [lindex $differences end] $tolerance $ours $theirs]
    }
}
puts $report "endpoints whose worst path here starts elsewhere than in the sign-off's table: $other_start"
puts $report [format "largest gap %s: %+.3f ps, %s, with %s" $corner {*}$largest [file tail $::env(CHECK_SPEF)]]

# internal paths as a figure only
puts $report [format "worst slack %s, internal paths included: setup %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report

if {$failures > 0} {
    error "$failures checks of the port paths failed"
}
