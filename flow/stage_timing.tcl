# Timing of a routed stage in one mode, on the parasitics extracted as the sign-off extracts them

source [file join [file dirname [info script]] late.tcl]

set stage $::env(TIMING_STAGE)
if {$::env(TIMING_MODE) eq "shift"} {
    set sdc_files $shift_sdc_files
}
open_built_stage $stage
set spef $::env(TIMING_SPEF)
constraints_on_wires [concat {*}[lmap corner $corners {list $corner $spef}]]
summarize_stage $stage $::env(TIMING_SUMMARY)
if {$::env(TIMING_MODE) eq "func"} {
    report_paths $stage
}
