# Clock tree on the registers, with the buffers' clock pins hung on it afterwards

source [file join [file dirname [info script]] common.tcl]

open_stage place
set_thread_count $late_thread_count
set block [ord::get_db_block]
set directory [stage_dir cts]

# The tree builder would put the macros on a tree of their own, clocked about
# 150 ps early. Their clock pins come off now and go onto the register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks $inst [[$pin getNet] getName]
        $pin disconnect
    }
}

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# a leaf net of the ungated core tree: driven by a tree buffer, reached from
# the clock port through buffers alone
proc ungated_leaf {net root} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[$net getName] eq $root}]
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# leaf nets that clock registers, with their drivers' places
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            lappend leaves $net {*}[[$driver getInst] getLocation]
            break
        }
    }
}

# Each macro gets a buffer of its own beside its clock pin, driven from the same
# net as the nearest ungated leaf buffer and of that buffer's size, so that it is
# clocked with the leaf's registers. Hung on the leaf net itself, two macros took
# the leaf's slew to over 100 ps.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach {inst root} $macro_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 1e30
    foreach {net x y} $leaves {
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance && [ungated_leaf $net $root]} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the $root tree for [$inst getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name clkbuf_macro_${count}_$root
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "%s clock from %s beside leaf %s, %.1f um away" [$inst getName] [$feed getName] \
        [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}

detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]
report_stage cts
save_stage cts
