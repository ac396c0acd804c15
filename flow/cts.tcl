# Clock tree on the registers, with the macros' clock gates hung on it afterwards

source [file join [file dirname [info script]] common.tcl]

open_stage place
set_thread_count $late_thread_count
set block [ord::get_db_block]
set directory [stage_dir cts]

# Every macro is clocked through a gate of its own, with nothing else on the
# gate's output. The gates' clock pins come off now and go onto the register
# tree afterwards, beside their macros, and the macros stay on the gates'
# outputs.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    set gate NULL
    if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
    }
    if {$gate eq "NULL"} {
        error "the clock pin of [plain_name [$inst getName]] is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates $inst $gate [[$gate_clock getNet] getName]
    $gate_clock disconnect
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

# Each gate stands beside its macro's clock pin, fed from the same net as the
# nearest ungated leaf buffer, so that the macro is clocked with that leaf's
# registers and no stage is added on its path. It takes the size that drives
# the macro's clock pin as a leaf buffer would.
set gate_master [[ord::get_db] findMaster $macro_gate_master]
set dbu [$block getDbUnitsPerMicron]
foreach {inst gate root} $macro_gates {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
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
    [$gate findITerm CLK] connect $feed
    if {$gate_master eq "NULL" || ![$gate swapMaster $gate_master]} {
        error "[$gate getName] cannot take the master $macro_gate_master"
    }
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    puts [format "%s clock gate %s (%s) from %s beside leaf %s, %.1f um away" [$inst getName] [$gate getName] \
        $macro_gate_master [$feed getName] [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}

detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose -report_file_name [file join $directory check_placement.rpt]
report_stage cts
save_stage cts
