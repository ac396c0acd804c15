# Distance of every sliced register from its scripted site

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

array set inst_of {}
foreach inst [$block getInsts] {
    set inst_of([string map {\\ {}} [$inst getName]]) $inst
}

set report [open $::env(CHECK_REPORT) w]
puts $report "Sliced registers in $::env(CHECK_DEF) against $::env(SLICE_MAP)"
puts $report "instance,site_x_um,site_y_um,x_um,y_um,orientation,distance_um"
set count 0
set moved 0
set worst 0.0
set map [open $::env(SLICE_MAP)]
foreach line [split [read $map] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match instance,* $line]} {
        continue
    }
    lassign [split $line ,] name group bit site_x site_y orientation
    incr count
    if {![info exists inst_of($name)]} {
        puts $report "$name,$site_x,$site_y,,,,missing"
        incr moved
        continue
    }
    set inst $inst_of($name)
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$distance > 0.0005 || [$inst getOrient] ne $orientation} {
        incr moved
    }
    set worst [expr {max($worst, $distance)}]
    puts $report [format "%s,%.3f,%.3f,%.3f,%.3f,%s,%.3f" $name $site_x $site_y $x $y [$inst getOrient] $distance]
}
close $map
puts $report [format "%d sliced registers, %d off their site or orientation, largest distance %.3f um" $count $moved $worst]
close $report
puts [format "%d sliced registers, %d off their site or orientation, largest distance %.3f um" $count $moved $worst]
if {$count == 0 || $moved > 0} {
    exit 1
}
