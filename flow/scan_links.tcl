# Scan links traced through buffers and inverters, for the chain file and its check

# Scan links may pass through buffers and inverters (hold buffers included),
# as their Liberty functions mark them, and through nothing else.
proc link_cell_kind {master} {
    set name [$master getName]
    if {![info exists ::link_cell_kinds($name)]} {
        set kind other
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne "" && [$cell is_buffer]} {
            set kind buffer
        } elseif {$cell ne "" && [$cell is_inverter]} {
            set kind inverter
        }
        set ::link_cell_kinds($name) $kind
    }
    return $::link_cell_kinds($name)
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# What drives an input pin, followed back through buffers and inverters:
# {port NAME} or {pin INSTANCE PIN}, or {} where a net has no single driver.
# The cells passed and the inverters among them come after it.
proc scan_link_source {iterm} {
    set passed 0
    set inverted 0
    while {$passed < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers [list pin $term]
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                lappend drivers [list port $term]
            }
        }
        if {[llength $drivers] != 1} {
            break
        }
        lassign [lindex $drivers 0] type term
        if {$type eq "port"} {
            return [list [list port [$term getName]] $passed $inverted]
        }
        set inst [$term getInst]
        set kind [link_cell_kind [$inst getMaster]]
        if {$kind eq "other"} {
            return [list [list pin [plain_name [$inst getName]] [[$term getMTerm] getName]] $passed $inverted]
        }
        incr passed
        incr inverted [expr {$kind eq "inverter"}]
        set inputs [signal_iterms $inst Input]
        if {[llength $inputs] != 1} {
            break
        }
        set iterm [lindex $inputs 0]
    }
    return [list {} $passed $inverted]
}

# the output ports that a pin reaches through buffers and inverters alone
proc scan_link_ports {iterm} {
    set ports {}
    set nets [list [$iterm getNet]]
    set passed 0
    while {[llength $nets] > 0 && $passed < 64} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    lappend ports [$term getName]
                }
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![$term isInputSignal] || [link_cell_kind [$inst getMaster]] eq "other"} {
                    continue
                }
                incr passed
                foreach output [signal_iterms $inst Output] {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $ports]
}
