# Synthesis of prach_fe at the slow corner

set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
set_flatten_separator /
read_rtl -top prach_fe -include $::env(RTL_INCLUDE) -parameter NUM_ENGINES=$::env(NUM_ENGINES) {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that the layout finds the sliced
# registers and the equivalence check pairs every flop with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to name their cells; logic is still optimised across them.
set_keep_hierarchy -all -across

# SLVT costs more leakage the higher this price, which holds its share down.
if {$::env(SYNTH_LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers, so the estimate
# of the tree must not give inputs extra time. A zero latency does that.
set_clock_latency 0 [all_clocks]
synthesize -stages $out/stages

# timing and size
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types > $out/electrical.txt

# cells and area by module and by threshold voltage
array set count {}
array set area {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    set module [lindex [split $name /] 0]
    if {$module eq $name} {
        set module (top)
    }
    if {[string match fakeram* $master]} {
        set vt macro
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        set vt [dict get {SL SLVT L LVT R RVT} $tag]
    } else {
        set vt other
    }
    set cell_area [get_property $cell area]
    foreach key [list "module $module" "vt $vt" "all"] {
        if {![info exists count($key)]} {
            set count($key) 0
            set area($key) 0.0
        }
        incr count($key)
        set area($key) [expr {$area($key) + $cell_area}]
    }
}

set report [open $out/cells_by_module.txt w]
puts $report [format "%-28s %8s %12s" module cells area_um2]
foreach key [lsort [array names count "module *"]] {
    puts $report [format "%-28s %8d %12.1f" [lindex $key 1] $count($key) $area($key)]
}
puts $report [format "%-28s %8d %12.1f" total $count(all) $area(all)]
close $report

set standard_cells [expr {$count(all) - ([info exists count(vt\ macro)] ? $count(vt\ macro) : 0)}]
set report [open $out/cells_by_vt.txt w]
puts $report [format "%-8s %8s %8s %12s" vt cells share area_um2]
foreach key [lsort [array names count "vt *"]] {
    set share [expr {[lindex $key 1] eq "macro" ? "" : [format %.1f%% [expr {100.0 * $count($key) / $standard_cells}]]}]
    puts $report [format "%-8s %8d %8s %12.1f" [lindex $key 1] $count($key) $share $area($key)]
}
puts $report [format "worst setup slack %.1f ps" [worst_slack -max]]
close $report

# The netlist is written only if the SLVT share is within the limit.
set slvt_count [expr {[info exists count(vt\ SLVT)] ? $count(vt\ SLVT) : 0}]
set slvt_share [expr {100.0 * $slvt_count / $standard_cells}]
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
    puts stderr [format "SLVT share %.1f%% is over %s%%; raise SYNTH_LEAK_PRICE" $slvt_share $::env(SLVT_MAX_PCT)]
    exit 1
}

# netlist
write_netlist -flat -paths $out/prach_fe.v
write_register_record -flat $out/registers.tsv
