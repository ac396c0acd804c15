# Functional mode for the timing models of the hand-off views, times in ps and loads in fF

# OpenROAD's timing model counts a port's driving cell into the port's arcs, the
# clock port's too, so a top that drives the block would count that delay twice.
# func.sdc is therefore read here without its set_driving_cell lines, and with
# nothing else changed. Our own views came out the same either way, but the line
# stays out so that no model writer can count it. The hand-off SDC of each
# corner keeps the drivers, since it times the netlist itself.
set func_constraints {}
set func_file [open [file join [file dirname [info script]] func.sdc]]
foreach line [split [read $func_file] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend func_constraints $line
    }
}
close $func_file
eval [join $func_constraints \n]
