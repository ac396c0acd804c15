# Parasitics of a routed layout's DEF, extracted as the sign-off extracts them

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, and extraction takes
# its via resistance from there. We set the kit's values from the platform's
# RC settings, which give them in kohm, as sign-off does.
set cuts {}
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        set ohms [expr {$kohm * 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        lappend cuts [format "%s %.1f" $layer $ohms]
    }
}
close $file
if {[llength $cuts] == 0} {
    error "$platform_dir/setRC.tcl gives no via resistance"
}
puts "via resistance (ohm a cut): [join $cuts {, }]"

# one set of rules, so one SPEF for both corners
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
