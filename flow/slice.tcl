# Bit slices: engine and filter data registers at the heights of their macro pins

source [file join [file dirname [info script]] common.tcl]

open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows by height, and what already sits in them
array set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [$box dy]
}
array set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_at {y x width} {
    if {![info exists ::taken($y)]} {
        return 1
    }
    foreach span $::taken($y) {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Nearest free run of sites in the row that holds height y, starting at x.
proc find_site {y x width} {
    set row_y [expr {$y - ($y % $::row_height)}]
    foreach {key value} [array get ::row_segments] {
        if {$key <= $y && $y < $key + $::row_height} {
            set row_y $key
        }
    }
    if {![info exists ::row_segments($row_y)]} {
        error "no row at height [expr {double($y) / $::dbu}] um"
    }
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            foreach segment $::row_segments($row_y) {
                lassign $segment low high orient site_width
                set candidate [expr {$low + (($x - $low) / $site_width + $sign * $step) * $site_width}]
                if {$candidate >= $low && $candidate + $width <= $high && [free_at $row_y $candidate $width]} {
                    return [list $candidate $row_y $orient]
                }
            }
        }
    }
    error "no free site near [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] um"
}

proc pin_height {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc macro_named {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name [$inst getName]]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

set map_rows {}
proc place_slice {inst group bit x y pin} {
    set width [[$inst getMaster] getWidth]
    lassign [find_site $y [expr {$x - $width / 2}] $width] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    lappend ::taken($site_y) [list $site_x [expr {$site_x + $width}]]
    lappend ::map_rows [format "%s,%s,%d,%.3f,%.3f,%s,%s,%.3f" [plain_name [$inst getName]] $group $bit \
        [expr {double($site_x) / $::dbu}] [expr {double($site_y) / $::dbu}] $orient $pin [expr {double($y) / $::dbu}]]
}

# registers by pattern
array set engine_bits {}
array set fir_bits {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp $slice_engine_pattern $name -> engine kind pair bit]} {
        lappend engine_bits($engine,$pair,$kind) [list $bit $inst]
    } elseif {[regexp $slice_fir_pattern $name -> kind line bit]} {
        lappend fir_bits($line,$kind) [list $bit $inst]
    }
}
if {[array size engine_bits] == 0} {
    error "no engine register matches $slice_engine_pattern"
}
if {[array size fir_bits] == 0} {
    error "no filter register matches $slice_fir_pattern"
}

# engines: pair p of engine e sits in the channel between its two buffers
set engines [lsort -integer -unique [lmap key [array names engine_bits] {lindex [split $key ,] 0}]]
set engine_count [llength $engines]
foreach engine $engines {
    set first [expr {($engine * $buffer_count + $engine_count - 1) / $engine_count}]
    if {$first % 2 != 0} {
        error "engine $engine starts at buffer $first, which is not the west buffer of a pair"
    }
    foreach key [lsort [array names engine_bits "$engine,*"]] {
        lassign [split $key ,] - pair kind
        set west [macro_named "u_seqbuf_[expr {$first + 2 * $pair}]\[./\]"]
        set east [macro_named "u_seqbuf_[expr {$first + 2 * $pair + 1}]\[./\]"]
        set column [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
        foreach item [lsort -integer -index 0 $engine_bits($key)] {
            lassign $item bit inst
            if {$kind eq "ctrl"} {
                set pin [lindex $slice_control_pins [expr {$bit % [llength $slice_control_pins]}]]
            } else {
                set pin "[dict get $slice_engine_pins $kind]\[$bit\]"
            }
            place_slice $inst "engine$engine.pair$pair.$kind" $bit $column [pin_height $west $pin] $pin
        }
    }
}

# filter array: each delay line's registers stand in a column east of its macro
foreach key [lsort [array names fir_bits]] {
    lassign [split $key ,] line kind
    set macro [macro_named "u_dline_$line\[./\]"]
    set column [expr {[[$macro getBBox] xMax] + round(($macro_halo_x + $slice_fir_gap) * $dbu)}]
    foreach item [lsort -integer -index 0 $fir_bits($key)] {
        lassign $item bit inst
        set pin "[dict get $slice_fir_pins $kind]\[$bit\]"
        set width [[$inst getMaster] getWidth]
        place_slice $inst "dline$line.$kind" $bit [expr {$column + $width / 2}] [pin_height $macro $pin] $pin
    }
}

# register map
set directory [stage_dir slice]
set map [open [file join $directory ${design}_slices.csv] w]
puts $map "# Generated by flow/slice.tcl from [stage_db global_place]; do not edit."
puts $map "instance,group,bit,x_um,y_um,orientation,pin,pin_y_um"
foreach row $map_rows {
    puts $map $row
}
close $map
puts "placed [llength $map_rows] sliced registers"
foreach key [lsort [array names engine_bits]] {
    puts "  engine $key: [llength $engine_bits($key)] bits"
}
foreach key [lsort [array names fir_bits]] {
    puts "  delay line $key: [llength $fir_bits($key)] bits"
}

save_stage slice 0
