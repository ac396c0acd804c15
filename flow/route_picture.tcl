# Picture of the routed DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set view_script [file normalize [file join [file dirname [info script]] route_picture_view.tcl]]
gui::show "source $view_script" false
