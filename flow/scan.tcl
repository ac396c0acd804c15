# Swap every flop for its scan twin; chains are stitched after global placement

source [file join [file dirname [info script]] common.tcl]

open_stage power_grid
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "port $scan_enable_port drives no net"
}

# Until the chains are stitched, each flop shifts its own output back in, so
# the netlist keeps its function whatever scan_en does.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match DFF* $name]} {
        continue
    }
    set scan_name {}
    foreach {plain twin} $scan_swap {
        if {[string match "$plain*" $name]} {
            set scan_name $twin[string range $name [string length $plain] end]
        }
    }
    if {$scan_name eq ""} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan master $scan_name for $name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    $scan_inst setLocation {*}$location
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set output [[$scan_inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${inst_name}_scan_out]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}
global_connect

puts "swapped $swapped flops for scan flops"
if {[llength $refused] > 0} {
    puts "flops without a scan twin:"
    foreach item $refused {
        puts "  $item"
    }
    error "[llength $refused] flops have no scan twin"
}

save_stage scan 0
