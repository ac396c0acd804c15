# ECO 1 on the release 1.1 layout: spare cells take the new logic, and only wires change

source [file join [file dirname [info script]] late.tcl]

open_built_stage eco
set block [ord::get_db_block]
set ::build_dir $::env(ECO_BUILD)
set stage eco1
set directory [stage_dir $stage]

# each cell's master, place and orientation before the change
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_iterm {reference} {
    set split [string last / $reference]
    set name [string range $reference 0 [expr {$split - 1}]]
    set pin [string range $reference [expr {$split + 1}] end]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on $name"
    }
    return $iterm
}

# A reference to a pin means the net on it before any change, so every
# reference is looked up ahead of the first edit.
proc resolve_signal {signal} {
    set block [ord::get_db_block]
    if {[string match eco1_* $signal]} {
        return [list new $signal]
    }
    if {[string match net:* $signal]} {
        set net [$block findNet [string range $signal 4 end]]
    } else {
        set net [[find_iterm $signal] getNet]
    }
    if {$net eq "NULL"} {
        error "ECO: $signal is on no net"
    }
    return [list net $net]
}

# change list
set edits {}
set spares_used {}
set chain_flops {}
set list_file [open $::env(ECO_CHANGES)]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set kind [lindex $line 0]
    if {$kind eq "use"} {
        set cell [lindex $line 1]
        set inst [$block findInst $cell]
        if {$inst eq "NULL" || ![string match $::spare_prefix* $cell]} {
            error "ECO: $cell is not a spare cell of the layout"
        }
        lappend spares_used [list $cell [[$inst getMaster] getName] [lindex $line 2]]
        if {[[$inst getMaster] getName] eq $::spare_flop_master} {
            lappend chain_flops $cell
        }
        foreach {pin signal} [lrange $line 3 end] {
            lappend edits [list $cell/$pin [resolve_signal $signal]]
        }
    } elseif {$kind eq "move"} {
        lappend edits [list [lindex $line 1] [resolve_signal [lindex $line 2]]]
    } else {
        error "ECO: unknown line: $line"
    }
}
close $list_file

global_route -start_incremental

# rewiring
set touched {}
foreach edit $edits {
    lassign $edit reference target
    set iterm [find_iterm $reference]
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        set net_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_kept
    }
    lassign $target how net
    if {$how eq "new"} {
        set name $net
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    dict set touched [$net getName] $net
}

# Spares keep their dont_touch. Every pin of a spare in use must have left its tie net.
foreach used $spares_used {
    set inst [$block findInst [lindex $used 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [string match ${::spare_prefix}*_tie [[$iterm getNet] getName]])} {
            error "ECO: [lindex $used 0]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $spares_used] spare cells taken into use, [llength $edits] pins connected, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file [file join $directory congestion.rpt]
detailed_route -output_drc [file join $directory drc.rpt] -or_seed $route_seed -verbose 1

# No cell may be added, removed, moved, turned or resized.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        puts "ECO: $name was added"
        incr changed
    } elseif {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "ECO: $name was moved or resized"
        incr changed
    }
    unset -nocomplain before($name)
}
foreach name [array names before] {
    puts "ECO: $name was removed"
    incr changed
}
if {$changed > 0} {
    error "ECO: $changed cells changed"
}

save_stage $stage
write_verilog [file join $directory $design.v]

# spares in use, for the layout report and the views
set report [open [file join $directory spares_used.csv] w]
puts $report "# Written by flow/eco1.tcl from eco/eco1/changes.txt; do not edit."
puts $report "instance,master,function"
foreach used $spares_used {
    puts $report [join $used ,]
}
close $report

# The held flops join the ring_clk chain between the two flops named in the change list.
set chain_in [open $::env(ECO_CHAINS_IN)]
set chain_out [open [file join $directory ${design}_chains.csv] w]
puts $chain_out "# Written by flow/eco1.tcl from the stitch stage's chains and eco/eco1/changes.txt; do not edit."
set after_flop $::env(ECO_CHAIN_AFTER)
set inserted 0
set shift 0
foreach line [split [string trimright [read $chain_in] \n] \n] {
    if {[string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line ,] chain clock position instance
    if {$chain eq "chain"} {
        puts $chain_out $line
        continue
    }
    if {$shift > 0 && $chain == $inserted_chain} {
        set position [expr {$position + $shift}]
    }
    puts $chain_out [join [list $chain $clock $position $instance] ,]
    if {$instance eq $after_flop} {
        set inserted_chain $chain
        foreach flop $chain_flops {
            incr shift
            puts $chain_out [join [list $chain $clock [expr {$position + $shift}] $flop] ,]
        }
        set inserted 1
    }
}
close $chain_in
close $chain_out
if {!$inserted} {
    error "ECO: $after_flop is on no chain"
}

# our own extraction, which the timing reports of each mode read
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef [file join $directory $design.spef]
