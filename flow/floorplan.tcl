source flow/common.tcl

read_technology
read_libraries
read_verilog $build_dir/synth/$design_name.v
link_design $top_module
read_sdc $flow_sdc
set block [ord::get_db_block]

# The revision byte's tie cells, the connected and the spare one of each bit, stay as synthesis left
# them: the placement stage's tie repair would otherwise copy a tie cell to its reader and drop the
# spare one, and a metal-only change of the revision needs both.
set revision_cells 0
foreach inst [$block getInsts] {
    if {![string match $revision_pattern [plain_name $inst]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr revision_cells
}
if {$revision_cells != 16} { error "found $revision_cells revision tie cells, expected 16" }

# areas from the synthesized netlist
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set channel_one_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match $channel_one_prefix* [plain_name $inst]]} {
        set channel_one_area [expr {$channel_one_area + $area}]
    }
}
set channel_one_share [expr {$channel_one_area / $cell_area}]

# outline on the site, row and M4 track grids
set site_width 0.054
set column_grid 2.16
set margin 2.16
foreach {value grid} [list $core_width $site_width $core_height $column_grid $channel_one_width $site_width] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} { error "$value um is off the $grid um grid" }
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# macro columns
set column_macros {}
set seed_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $column_master} {
        set key [macro_key [plain_name $inst]]
        if {$key eq ""} { error "macro [$inst getName] matches no bank rule" }
        if {[dict exists $column_macros $key]} { error "two macros for $key" }
        dict set column_macros $key $inst
    } elseif {$master eq $seed_master && [regexp $seed_pattern [plain_name $inst]]} {
        lappend seed_macros $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro [$inst getName] of $master has no place in the floorplan"
    }
}
set slots [macro_slots]
if {[dict size $column_macros] != [dict size $slots] || [llength $seed_macros] != 1} {
    error "found [dict size $column_macros] column macros and [llength $seed_macros] seed tables"
}

set master [[lindex [dict values $column_macros] 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]
set column_pitch [expr {$macro_height + $macro_gap}]
set column_height [expr {11 * $macro_height + 10 * $macro_gap}]
if {$column_height + $row_halo > $core_height} {
    error [format "core height %.2f um leaves no room for the %.2f um macro columns" $core_height $column_height]
}
set channels [expr {$core_width - 4 * $macro_width}]
set channel_one $channel_one_width
set channel_two [expr {$channels - $channel_one}]
if {$channel_one < $channel_min_width || $channel_two < $channel_min_width} {
    error [format "channels of %.2f and %.2f um are too narrow" $channel_one $channel_two]
}
set column_x [dict create \
    A $core_x0 \
    B [expr {$core_x0 + $macro_width + $channel_one}] \
    C [expr {$core_x0 + 2 * $macro_width + $channel_one}] \
    D [expr {$core_x1 - $macro_width}]]

dict for {key place} $slots {
    lassign $place column slot
    set inst [dict get $column_macros $key]
    set x [dict get $column_x $column]
    set y [expr {$core_y0 + (10 - $slot) * $column_pitch}]
    $inst setOrient [dict get $column_orient $column]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: channel 1 %.2f um (%.0f%% of cell area), channel 2 %.2f um" \
    $channel_one [expr {100 * $channel_one_share}] $channel_two]

# pins from the order file, north over the two channels, west spread over the height
set edges {}
set handle [open $pin_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] == 2} {
        lassign $line edge layer
        dict set edges $edge layer $layer
        dict set edges $edge pins {}
    } else {
        dict with edges $edge { lappend pins $line }
    }
}
close $handle

proc on_track {value offset pitch} { expr {$offset + $pitch * round(($value - $offset) / $pitch)} }

set die_top [expr {$core_y1 + $margin}]
set channel_one_span [list [expr {$core_x0 + $north_pin_margin}] [dict get $column_x B]]
set channel_two_span [list [expr {[dict get $column_x C] + $macro_width}] [expr {$core_x1 - $north_pin_margin}]]
set north_pins [dict get $edges north pins]
set north_layer [dict get $edges north layer]
set groups [list \
    [lsearch -all -inline -regexp $north_pins {^(cur|ref)_}] $channel_one_span \
    [lsearch -all -inline -regexp $north_pins {^(gyro|out)_}] $channel_two_span]
if {[llength [lindex $groups 0]] + [llength [lindex $groups 2]] != [llength $north_pins]} {
    error "north pins outside the four stream interfaces"
}
set gyro_x {}
foreach {pins span} $groups {
    lassign $span left right
    set count [llength $pins]
    set pitch [expr {max(0.096, 0.048 * floor(($right - $left) / $count / 0.048))}]
    set left [expr {min($left, $right - $pitch * $count)}]
    set index 0
    foreach pin $pins {
        set x [on_track [expr {$left + ($index + 0.5) * $pitch}] 0.012 0.048]
        place_pin -pin_name $pin -layer $north_layer -location [list $x [expr {$die_top - $pin_depth / 2}]] \
            -pin_size [list 0.024 $pin_depth]
        if {[string match gyro_* $pin]} { lappend gyro_x $x }
        incr index
    }
}

set west_pins [dict get $edges west pins]
set west_layer [dict get $edges west layer]
set bottom [expr {$core_y0 + $west_pin_margin}]
set pitch [expr {($core_height - 2 * $west_pin_margin) / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
    set y [on_track [expr {$bottom + ($index + 0.5) * $pitch}] 0.016 0.064]
    place_pin -pin_name $pin -layer $west_layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth 0.032]
    incr index
}
set placed [llength [concat $north_pins $west_pins]]
if {$placed != [llength [$block getBTerms]]} {
    error "the pin file places $placed of [llength [$block getBTerms]] ports"
}

# seed table at the north end of channel 2, under the gyro pins
set seed [lindex $seed_macros 0]
set seed_master_width [expr {double([[$seed getMaster] getWidth]) / $units}]
set seed_master_height [expr {double([[$seed getMaster] getHeight]) / $units}]
set channel_left [expr {[dict get $column_x C] + $macro_width}]
set channel_right [dict get $column_x D]
set lowest [expr {$channel_left + $channel_min_width}]
set highest [expr {$channel_right - $channel_min_width - $seed_master_width}]
set centre [expr {([tcl::mathfunc::min {*}$gyro_x] + [tcl::mathfunc::max {*}$gyro_x]) / 2 - $seed_master_width / 2}]
if {$lowest <= $highest} {
    set seed_x [expr {min(max($centre, $lowest), $highest)}]
} else {
    set seed_x [expr {($channel_left + $channel_right - $seed_master_width) / 2}]
}
set seed_x [expr {$site_width * round($seed_x / $site_width)}]
set seed_y [expr {0.048 * floor(($core_y1 - $seed_master_height) / 0.048)}]
$seed setOrient R0
$seed setLocation [dbu $seed_x] [dbu $seed_y]
$seed setPlacementStatus FIRM

# rows around the macros, taps and end caps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $row_halo -row_min_width $channel_min_width

save_stage 2_floorplan
