# Scan chains stitched by location: seven on the core clock, one on the ring clock

source [file join [file dirname [info script]] common.tcl]

open_stage slice
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock
proc register_names {clock} {
    set names {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        lappend names [get_full_name $cell]
    }
    return $names
}
array set domain {}
foreach name [register_names $scan_core_clock] {
    set domain([plain_name $name]) core
}
foreach name [register_names $scan_ring_clock] {
    set name [plain_name $name]
    if {[info exists domain($name)]} {
        error "$name is clocked by both clocks"
    }
    set domain($name) ring
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set name [plain_name [$inst getName]]
        if {[string match ${spare_prefix}* $name]} {
            continue
        }
        if {![info exists domain($name)]} {
            error "scan flop $name is on neither clock"
        }
        lappend flops $inst
    }
}

# The two stages of a synchronizer shift one after the other, so that no chain
# ends on a first stage.
array set second_stage {}
array set is_second {}
foreach inst $flops {
    set name [plain_name [$inst getName]]
    if {![regexp -indices $sync_first_stage $name match]} {
        continue
    }
    set prefix [string range $name 0 [lindex $match 0]]
    set partners {}
    foreach other $flops {
        set other_name [plain_name [$other getName]]
        if {$other ne $inst && [string first $prefix $other_name] == 0 \
                && [string first / [string range $other_name [string length $prefix] end]] < 0} {
            lappend partners $other
        }
    }
    if {[llength $partners] != 1} {
        error "synchronizer $name has [llength $partners] second stages"
    }
    set second_stage($inst) [lindex $partners 0]
    set is_second([lindex $partners 0]) 1
}

# units in a chain: single flops, or a synchronizer's two stages
set core_units {}
set ring_units {}
foreach inst $flops {
    if {[info exists is_second($inst)]} {
        continue
    }
    set members [list $inst]
    if {[info exists second_stage($inst)]} {
        lappend members $second_stage($inst)
    }
    lassign [$inst getLocation] x y
    set unit [list $x $y $members]
    if {$domain([plain_name [$inst getName]]) eq "ring"} {
        lappend ring_units $unit
    } else {
        lappend core_units $unit
    }
}

# A chain runs north through the west half of its stripe and back south through
# the east half, so both of its ends lie near the south pins.
proc route_units {units bin} {
    set sorted [lsort -integer -index 0 $units]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {increasing decreasing} {
        set bins {}
        foreach unit $part {
            lappend bins [list [expr {[lindex $unit 1] / $bin}] {*}$unit]
        }
        set rows [lsort -integer -$direction -index 0 $bins]
        set row_index 0
        set current {}
        set row_key {}
        foreach item [concat $rows [list {sentinel}]] {
            set key [lindex $item 0]
            if {$key ne $row_key && [llength $current] > 0} {
                set x_order [expr {$row_index % 2 == 0 ? "increasing" : "decreasing"}]
                foreach unit [lsort -integer -$x_order -index 1 $current] {
                    lappend order {*}[lindex $unit 3]
                }
                incr row_index
                set current {}
            }
            set row_key $key
            if {$key ne "sentinel"} {
                lappend current $item
            }
        }
    }
    return $order
}

set bin [expr {round($scan_bin_height * $dbu)}]
set chains {}
set core_sorted [lsort -integer -index 0 $core_units]
set total [llength $core_sorted]
for {set k 0} {$k < $scan_chains_core} {incr k} {
    set low [expr {$k * $total / $scan_chains_core}]
    set high [expr {($k + 1) * $total / $scan_chains_core - 1}]
    lappend chains [list $scan_core_clock [route_units [lrange $core_sorted $low $high] $bin]]
}
if {$scan_chains_ring != 1} {
    error "the ring clock takes exactly one chain"
}
lappend chains [list $scan_ring_clock [route_units $ring_units $bin]]

# Remove whatever drives the scan outputs now (ties and their buffers), then
# drive each from a buffer behind its chain.
proc sweep_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        $iterm disconnect
        set loads 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                incr loads [expr {[llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
                    sweep_driver $input
                }
            }
        }
    }
}

set driver_master [[ord::get_db] findMaster $scan_out_driver]
set report [open [file join [stage_dir stitch] ${design}_chains.csv] w]
puts $report "# Generated by flow/stitch.tcl from [stage_db slice]; do not edit."
puts $report "chain,clock,position,instance"
set chain_index 0
foreach chain $chains {
    lassign $chain clock members
    set first_port [$block findBTerm "$scan_in_port\[$chain_index\]"]
    set last_port [$block findBTerm "$scan_out_port\[$chain_index\]"]
    set previous [$first_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in_port\[$chain_index\]"]
        $first_port connect $previous
    }
    set position 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$chain_index,$clock,$position,[plain_name [$inst getName]]"
        incr position
    }
    if {[regexp $sync_first_stage [plain_name [[lindex $members end] getName]]]} {
        error "chain $chain_index ends on a synchronizer's first stage"
    }

    set out_net [$last_port getNet]
    sweep_driver $out_net
    set buffer [odb::dbInst_create $block $driver_master "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [$last_port getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + round($die_margin * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "chain $chain_index on $clock: $position flops"
    incr chain_index
}
close $report
global_connect

save_stage stitch 0
