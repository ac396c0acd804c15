# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

proc stage_dir {stage} {
    file mkdir [file join $::build_dir $stage]
    return [file join $::build_dir $stage]
}

proc stage_db {stage} {
    return [file join $::build_dir $stage $::design.odb]
}

proc read_libraries {{with_lef 1}} {
    set_thread_count $::thread_count
    define_corners {*}$::corners
    set lib_dir $::platform_dir/lib/NLDM
    foreach corner $::corners {
        set tag $::corner_tag($corner)
        foreach flavor $::vt_flavors {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]] 0]
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
        }

        # the SRAM models have one typical view, read for both corners
        foreach macro $::macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
    if {$with_lef} {
        read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavor $::vt_flavors {
            read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
        }
        foreach macro $::macro_masters {
            read_lef $::platform_dir/lef/$macro.lef
        }
    }
}

# Each pattern of an SDC query is looked up on its own, so a list in which one
# name matches nothing is still caught.
proc sdc_query {command args} {
    set flags {}
    set patterns {}
    for {set k 0} {$k < [llength $args]} {incr k} {
        set word [lindex $args $k]
        switch -glob -- $word {
            -of_objects { return [flow_$command {*}$args] }
            -filter - -hsc { lappend flags $word [lindex $args [incr k]] }
            -* { lappend flags $word }
            default { lappend patterns {*}$word }
        }
    }
    if {"-quiet" ni $flags} {
        foreach pattern $patterns {
            if {[llength [flow_$command -quiet {*}$flags $pattern]] == 0} {
                lappend ::unmatched_constraints "$command $pattern"
            }
        }
    }
    return [flow_$command {*}$args]
}

proc read_constraints {} {
    set ::unmatched_constraints {}
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $queries {
        rename $command flow_$command
        interp alias {} $command {} sdc_query $command
    }
    foreach file $::sdc_files {
        read_sdc $file
    }
    foreach command $queries {
        interp alias {} $command {}
        rename flow_$command $command
    }
    foreach item $::unmatched_constraints {
        puts "unmatched constraint: $item"
    }

    set_dont_use $::dont_use_cells
    source $::platform_dir/setRC.tcl
    foreach layer $::supply_layers {
        set_layer_rc -layer $layer -resistance $::supply_layer_resistance($layer)
    }
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
}

proc open_stage {stage} {
    read_libraries 0
    read_db [stage_db $stage]
    read_constraints
}

proc save_stage {stage {with_def 1}} {
    set directory [stage_dir $stage]
    write_db [file join $directory $::design.odb]
    if {$with_def} {
        write_def [file join $directory $::design.def]
    }
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc report_stage {stage} {
    set directory [stage_dir $stage]
    set block [ord::get_db_block]
    set cells 0
    set logic 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        incr cells
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
            continue
        }
        if {[$master isBlock]} {
            continue
        }
        incr logic
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {$area / $dbu / $dbu}]

    estimate_parasitics -placement
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set summary [open [file join $directory summary.txt] w]
    puts $summary "stage $stage"
    puts $summary "cells $cells"
    puts $summary "cells_without_taps $logic"
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary [format "setup_wns_ps %.1f" $wns]
    puts $summary [format "setup_tns_ps %.1f" $tns]
    puts $summary [format "hold_wns_ps %.1f" $hold]
    close $summary
    puts [format "%s: %d cells (%d without taps), %.1f um2, setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps" \
        $stage $cells $logic $area $wns $tns $hold]
    report_design_area
}
