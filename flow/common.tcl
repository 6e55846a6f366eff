source flow/settings.tcl
source flow/macros.tcl
source $platform_dir/views.tcl
set_thread_count $threads

proc read_libraries {} {
    global libs_SS macro_libs
    foreach lib [concat $libs_SS $macro_libs] { read_liberty $lib }
}

proc read_technology {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# a stage's checkpoint with its timing set up
proc open_stage {name {constraints 1}} {
    global build_dir platform_dir min_route_layer max_route_layer min_clock_layer m8_resistance m9_resistance
    read_libraries
    read_db $build_dir/$name.odb
    if {$constraints} { read_sdc constraints/wpe_func.sdc }
    set_dont_use $::dont_use
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

# instance names without the escapes of the divider and brackets
proc plain_name {object} { string map {\\ ""} [$object getName] }
