# Timing ECO on the routed database: hold and setup repair, then a route of the touched nets

source [file join [file dirname [info script]] late.tcl]

# One round a mode: the input stage, the round's own stage and the mode come from the make target.
set source_stage $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
if {$::env(ECO_MODE) eq "shift"} {
    set sdc_files $shift_sdc_files
}
open_built_stage $source_stage
set block [ord::get_db_block]
set directory [stage_dir $stage]

# the source stage's parasitics, extracted as the sign-off extracts them
set spef $::env(ECO_SPEF)
constraints_on_wires [concat {*}[lmap corner $corners {list $corner $spef}]]
summarize_stage $stage summary_before.txt

# each cell's master and place before the repair
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The sign-off's extraction gave a scan input 320.3 ps against the 320 ps
# limit, where ours gave it less, so the repair keeps 5% of each slew limit
# in hand.
repair_design -slew_margin 5
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}
repair_hold_with_macro_margin $eco_hold_margin $eco_macro_hold_uncertainty

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets on new, resized or moved cells lose their wires and are routed again
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed_cells cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file [file join $directory congestion.rpt]
detailed_route -output_drc [file join $directory drc.rpt] -or_seed $route_seed -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]

save_stage $stage
write_verilog [file join $directory $design.v]
