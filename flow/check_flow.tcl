# Checks of the globally placed design: constraints, macros and supplies

source [file join [file dirname [info script]] common.tcl]

open_stage global_place
set block [ord::get_db_block]
set directory [stage_dir global_place]
set report [open [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : [file join $directory check_flow.txt]}] w]
set failures 0

proc result {name faults summary} {
    set ok [expr {[llength $faults] == 0}]
    if {!$ok} {
        incr ::failures
    }
    set line [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name \
        [expr {$ok ? $summary : [join [lrange $faults 0 9] {; }]}]]
    puts $::report $line
    puts $line
}

# constraints
result constraint_matches $unmatched_constraints "every object that the constraints name exists"

set endpoint_file [file join $directory unconstrained_endpoints.txt]
check_setup -verbose -unconstrained_endpoints > $endpoint_file
set endpoints {}
set listing [open $endpoint_file]
# An endpoint whose hold check the constraints cut on purpose still counts as
# timed if a setup path reaches it.
foreach line [split [read $listing] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        set object [get_pins -quiet $pin]
        if {[llength $object] == 0} {
            set object [get_ports -quiet $pin]
        }
        if {[llength $object] == 0 || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
            lappend endpoints "unconstrained $pin"
        }
    }
}
close $listing
result constrained_endpoints $endpoints "every endpoint is timed"

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach inst $macros {
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
        lappend macro_faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name leaves the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps [plain_name [$other getName]]"
        }
    }
}
result legal_macros $macro_faults "[llength $macros] macros fixed in the core, on grid, apart"

# supplies
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend supply_faults "[plain_name [$inst getName]]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -floorplanning -net $net_name -error_file [file join $directory grid_$net_name.rpt]} message]} {
        lappend supply_faults "$net_name grid: $message"
    }
}
result connected_supplies $supply_faults "every supply pin on its net, both grids connected"

puts $report "$failures checks failed"
close $report
if {$failures > 0} {
    error "$failures checks failed"
}
