# Reads the abstract and both Liberty views back as a top would, and compares the corners

source [file join [file dirname [info script]] settings.tcl]

set directory $::env(VIEWS_DIR)
set report_file $::env(CHECK_REPORT)
set library_file(ss) $::env(CHECK_SS_LIB)
set library_file(ff) $::env(CHECK_FF_LIB)
set check_dir [file dirname $report_file]

set failures 0
set report [open $report_file w]
proc result {verdict name detail} {
    puts $::report "$verdict $name $detail"
    puts "$verdict $name $detail"
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

# abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef [file join $directory $design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    result FAIL lef_block "no macro $design in the LEF"
    close $report
    error "the LEF holds no $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set verdict [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0 ? "PASS" : "FAIL"}]
result $verdict lef_block [format "class %s, %.3f x %.3f um" [$master getType] $width $height]

# Signal pins are sorted by the edge that they touch, supply pins by layer.
set signal_pins {}
array set by_edge {}
array set supply_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr supply_shapes($name) [[$box getTechLayer] getName]
            }
        }
        continue
    }
    lappend signal_pins $name
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == 0} {
                set edge west
            } elseif {[$box xMax] == [$master getWidth]} {
                set edge east
            } elseif {[$box yMin] == 0} {
                set edge south
            } elseif {[$box yMax] == [$master getHeight]} {
                set edge north
            } else {
                set edge inside
            }
            lappend by_edge($edge,$layer) $name
        }
    }
}
# every pin on the edge that the floorplan gives its group
set misplaced {}
foreach key [array names by_edge] {
    set edge [lindex [split $key ,] 0]
    foreach name $by_edge($key) {
        set planned none
        foreach side {west east north south} {
            foreach pattern [set ::pins_$side] {
                if {[string match $pattern $name]} {
                    set planned $side
                }
            }
        }
        if {$planned ne $edge} {
            lappend misplaced "$name:$edge"
        }
    }
}
result [expr {[llength $signal_pins] > 0 && [llength $misplaced] == 0 ? "PASS" : "FAIL"}] lef_signal_pins \
    "[llength $signal_pins] pins, [llength $misplaced] off their planned edge [lrange $misplaced 0 9]"
foreach key [lsort [array names by_edge]] {
    lassign [split $key ,] edge layer
    puts $report "pins $edge $layer [llength [lsort -unique $by_edge($key)]]"
}
foreach net {VDD VSS} {
    set layers [expr {[info exists supply_shapes($net)] ? $supply_shapes($net) : {}}]
    set verdict [expr {[dict exists $layers M8] && [dict exists $layers M9] ? "PASS" : "FAIL"}]
    result $verdict lef_supply_$net "shapes by layer: $layers"
}

# The next session holds the netlist's ports to these names.
set pin_list [open [file join $check_dir lef_pins.txt] w]
puts $pin_list [join [lsort $signal_pins] \n]
close $pin_list

# Liberty, one library a corner
define_corners ss ff
set known {}
foreach corner {ss ff} {
    read_liberty -corner $corner $library_file($corner)
    foreach library [get_libs *] {
        if {[get_name $library] ni $known} {
            set library_name($corner) [get_name $library]
            lappend known [get_name $library]
        }
    }
}

# A bus port is listed with its bits, and only the bits must match the LEF.
foreach corner {ss ff} {
    if {![info exists library_name($corner)]} {
        result FAIL liberty_$corner "no new library in $library_file($corner)"
        continue
    }
    set names {}
    foreach port [get_lib_pins -quiet $library_name($corner)/$design/*] {
        lappend names [get_name $port]
    }
    set missing {}
    foreach name $signal_pins {
        if {$name ni $names} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $names {
        if {$name ni $signal_pins && [lsearch -glob $signal_pins "$name\\\[*"] < 0} {
            lappend extra $name
        }
    }
    set verdict [expr {[llength $names] > 0 && [llength $missing] == 0 && [llength $extra] == 0 ? "PASS" : "FAIL"}]
    result $verdict liberty_$corner "library $library_name($corner), missing from it: [llength $missing] $missing, not in the LEF: [llength $extra] $extra"
}

# A top with the block alone, ports straight to its pins
array set bus_width {}
array set direction {}
foreach name $signal_pins {
    set base [regsub {\[\d+\]$} $name {}]
    set mterm [$master findMTerm $name]
    set direction($base) [string tolower [$mterm getIoType]]
    if {[regexp {\[(\d+)\]$} $name -> index] && (![info exists bus_width($base)] || $index >= $bus_width($base))} {
        set bus_width($base) [expr {$index + 1}]
    }
}
set wrapper_file [file join $check_dir views_top.v]
set wrapper [open $wrapper_file w]
set bases [lsort [array names direction]]
puts $wrapper "module views_top ([join $bases {, }]);"
set connections {}
foreach base $bases {
    set range [expr {[info exists bus_width($base)] ? "\[[expr {$bus_width($base) - 1}]:0\] " : ""}]
    puts $wrapper "  $direction($base) $range$base;"
    lappend connections ".$base\($base\)"
}
puts $wrapper "  $design u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design views_top

# Every port has zero delay against both clocks, and the clocks are
# asynchronous, so each arc is timed against its own clock. The clocks are
# propagated as at a top. With ideal clocks the model's own tree delay is taken
# off its arcs, and with both corners loaded the fast arcs lost the slow tree.
create_clock -name core_clk -period $::env(CHECK_CORE_PERIOD) [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock core_clk $data_inputs
set_input_delay 0 -clock ring_clk -add_delay $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_output_delay 0 -clock ring_clk -add_delay [all_outputs]
set_load 5 [all_outputs]

# Clock to output is the arrival at the port. A check at a pin is the period
# less the setup slack, or the hold slack negated.
proc worst_end {to corner delay} {
    return [lindex [find_timing_paths -to $to -corner $corner -path_delay $delay -group_path_count 1] 0]
}

proc period_of {path_end} {
    return [get_property [get_property $path_end endpoint_clock] period]
}

array set clock_to_output {}
foreach port [all_outputs] {
    set name [get_name $port]
    foreach corner {ss ff} {
        set path_end [worst_end $port $corner max]
        if {$path_end ne ""} {
            set clock_to_output($name,$corner) [get_property [lindex [get_property $path_end points] end] arrival]
            set port_clock($name) [get_name [get_property $path_end endpoint_clock]]
        }
    }
}
array set setup {}
array set hold {}
foreach port $data_inputs {
    set name [get_name $port]
    set pin [get_pins u_block/$name]
    foreach corner {ss ff} {
        set path_end [worst_end $pin $corner max]
        if {$path_end ne ""} {
            set setup($name,$corner) [expr {[period_of $path_end] - [get_property $path_end slack]}]
            set port_clock($name) [get_name [get_property $path_end endpoint_clock]]
        }
        set path_end [worst_end $pin $corner min]
        if {$path_end ne ""} {
            set hold($name,$corner) [expr {-[get_property $path_end slack]}]
        }
    }
}

# Every arc must be there at both corners, and every clock to output must be
# faster at FF. Both views with the slow numbers is the fault that this catches.
foreach kind {clock_to_output setup hold} {
    set count(ss) [llength [array names $kind *,ss]]
    set count(ff) [llength [array names $kind *,ff]]
    set verdict [expr {$count(ss) > 0 && $count(ss) == $count(ff) ? "PASS" : "FAIL"}]
    result $verdict arcs_$kind "$count(ss) at ss, $count(ff) at ff"
}
set slower {}
set ratios {}
foreach key [array names clock_to_output *,ss] {
    set name [lindex [split $key ,] 0]
    if {![info exists clock_to_output($name,ff)]} {
        continue
    }
    lappend ratios [expr {$clock_to_output($name,ff) / $clock_to_output($name,ss)}]
    if {$clock_to_output($name,ff) >= $clock_to_output($name,ss)} {
        lappend slower $name
    }
}
set ratios [lsort -real $ratios]
set verdict [expr {[llength $ratios] > 0 && [llength $slower] == 0 ? "PASS" : "FAIL"}]
result $verdict ff_faster [format "%d outputs, ff over ss from %.3f to %.3f, not faster: %d %s" \
    [llength $ratios] [lindex $ratios 0] [lindex $ratios end] [llength $slower] [lrange $slower 0 9]]

# sample arcs, in ps at zero slew and 5 fF
puts $report [format "%-8s %-20s %-9s %9s %9s" arc pin clock ss_ps ff_ps]
foreach name {m_axis_tvalid m_axis_tdata[0] m_axis_tuser[16] ring_out_frame scan_out[0]} {
    if {[info exists clock_to_output($name,ss)] && [info exists clock_to_output($name,ff)]} {
        puts $report [format "%-8s %-20s %-9s %9.1f %9.1f" clk_to_q $name $port_clock($name) \
            $clock_to_output($name,ss) $clock_to_output($name,ff)]
    }
}
foreach name {s_axis_tvalid s_axis_tdata[0] sf_strobe m_axis_tready ring_in_frame} {
    foreach kind {setup hold} {
        if {[info exists ${kind}($name,ss)] && [info exists ${kind}($name,ff)]} {
            puts $report [format "%-8s %-20s %-9s %9.1f %9.1f" $kind $name $port_clock($name) \
                [set ${kind}($name,ss)] [set ${kind}($name,ff)]]
        }
    }
}
close $report

if {$failures > 0} {
    error "$failures checks of the views failed"
}
