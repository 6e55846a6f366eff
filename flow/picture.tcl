source flow/settings.tcl
source $platform_dir/views.tcl
set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage.def

# cells and macros only, with the pins
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options [list Layers/$layer false]
}
lappend options {Nets/Power false} {Nets/Ground false} {Misc/Instances/names false}
save_image -resolution 0.25 {*}[concat {*}[lmap option $options { list -display_option $option }]] $build_dir/$stage.png
