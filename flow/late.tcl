# Procedures shared by the stages behind the clock tree

source [file join [file dirname [info script]] common.tcl]

# Mends the ends that miss hold, up to the margin. A hook may narrow it to them
# where the tool's repair also pads ends that meet it.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning
}

# The delay cells are free to the hold repair alone.
proc with_delay_cells {script} {
    set cells [get_lib_cells [lmap name $::hold_delay_cells {format */%s $name}]]
    unset_dont_use $cells
    uplevel 1 $script
    set_dont_use $cells
}

# hold repair with the macros' own hold uncertainty, lifted again afterwards
proc repair_hold_with_macro_margin {margin uncertainty} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    set_clock_uncertainty -hold $uncertainty $pins
    with_delay_cells {repair_hold_misses $margin}
    unset_clock_uncertainty -hold $pins
}

# The port budgets count from the registers' mean clock arrival once the tree stands.
proc built_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
}

# The mean clock arrival that the port budgets count from moves once wires are
# estimated or extracted, so the constraints are read again on them, and a SPEF
# after them, since a load that they set is timed wrongly until it is read
# again. Read only ahead of the SPEF, the ECO timed the input ports' hold 5 to
# 8 ps better than sign-off did.
proc constraints_on_wires {{spef_files {}}} {
    built_constraints
    foreach {corner spef} $spef_files {
        read_spef -corner $corner $spef
    }
}

proc open_built_stage {stage} {
    read_libraries 0
    read_db [stage_db $stage]
    set_thread_count $::late_thread_count
    built_constraints
}

# The test ports are constant in every mode, so the timer gives their trees no
# slew, and scan_en reached 355 ps against 320 at sign-off. Their trees are
# repaired with the case analysis lifted.
proc repair_design_with_test_ports {} {
    unset_case_analysis [get_ports $::test_ports]
    repair_design
    built_constraints
}

proc worst_and_total {delay corner} {
    set worst {}
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
        set worst [get_property $path_end slack]
    }
    return [list $worst $total]
}

# cells and slack by corner, on the parasitics that the stage set last
proc summarize_stage {stage {file summary.txt}} {
    set block [ord::get_db_block]
    set cells 0
    set logic 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        incr cells
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE} || [$master isBlock]} {
            continue
        }
        incr logic
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set lines [list "stage $stage" "cells $cells" "cells_without_taps $logic" \
        [format "cell_area_um2 %.1f" [expr {$area / $dbu / $dbu}]]]
    foreach corner $::corners {
        lassign [worst_and_total max $corner] worst total
        lappend lines [format "setup_wns_%s_ps %.1f" $corner $worst] [format "setup_tns_%s_ps %.1f" $corner $total]
        lassign [worst_and_total min $corner] worst total
        lappend lines [format "hold_wns_%s_ps %.1f" $corner $worst] [format "hold_tns_%s_ps %.1f" $corner $total]
    }
    set summary [open [file join [stage_dir $stage] $file] w]
    puts $summary [join $lines \n]
    close $summary
    puts "$stage: [join [lrange $lines 1 end] {, }]"
}

proc report_paths {stage} {
    set directory [stage_dir $stage]
    report_checks -path_delay max -group_path_count 5 -corner ss -fields {fanout capacitance slew} > [file join $directory setup_paths.rpt]
    report_checks -path_delay min -group_path_count 5 -corner ff > [file join $directory hold_paths.rpt]
    report_cell_usage > [file join $directory cell_usage.rpt]
}

if {[info exists ::env(FLOW_HOOKS)]} {
    foreach hook $::env(FLOW_HOOKS) {
        source $hook
    }
}
