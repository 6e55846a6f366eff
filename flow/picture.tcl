source flow/settings.tcl
source $platform_dir/views.tcl
set stage $::env(PICTURE_STAGE)
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage.def

# cells and macros with the pins, and on a routed stage the clock wires over them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options [list Layers/$layer [expr {$wires && $layer in {M2 M3 M4 M5 M6 M7}}]]
}
lappend options {Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Misc/Instances/names false}
lappend options [list "Instances/Physical/Fill cell" false]
save_image -resolution 0.25 {*}[concat {*}[lmap option $options { list -display_option $option }]] \
    $build_dir/$stage.png
