source flow/common.tcl

# parasitics of the routed block, from sign-off's extraction when it is given
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/final.spef"}]
open_stage final -corners -tree -parasitics $spef
set block [ord::get_db_block]
remove_fillers

# cells and connections before the edits
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# repair of the last setup and hold misses, with margins that may be raised where sign-off reads
# less slack than the flow
foreach {name variable} {setup ECO_SETUP_MARGIN hold ECO_HOLD_MARGIN} {
    set target($name) [expr {[info exists ::env($variable)] ? $::env($variable) : [set ${name}_margin]}]
}
global_route -start_incremental
repair_timing -setup -setup_margin $target(setup) -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $target(hold) {*}$hold_repair_options -max_utilization $repair_max_utilization

# unchanged cells are locked through legalization, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# wires of nets whose pins changed or moved are removed and routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set touched $name $net }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/reports/11_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement

save_stage 11_eco

extract_wires 11_eco
report_stage 11_eco
report_routing 11_eco [check_antennas -report_file $build_dir/reports/11_eco_antennas.rpt]
