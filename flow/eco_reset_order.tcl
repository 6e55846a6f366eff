source flow/common.tcl

# release 1.0's routed block, timed on its own extraction
open_stage final -corners -tree -parasitics $build_dir/final.spef
set block [ord::get_db_block]
set before [dict create setup [worst_slack -max] hold [worst_slack -min]]

# The configuration receiver takes a bundle on req_sync & ~cfg_ack (the AND _186_, fed by the inverted
# second stage of the request synchronizer). Release 1.1 adds & ~ring_rst_at_core, the ring reset as the
# core sees it (the AOI bypass cell of u_ring_reset_core_sync), by gating the request leg. Synthesis made
# cfg_ack's next state ~rst & req_sync, which was the same while every request was taken; it becomes
# ~rst & req_sync & (cfg_ack | ~ring_rst_at_core), so the NOR _282_ gets ~req_sync | (~cfg_ack &
# ring_rst_at_core) from a new AO21. The nets are found by name and checked against the drivers and loads
# that release 1.0's netlist has, so a start database other than release 1.0's stops the stage.
proc expect_net {name driver loads} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the start database" }
    set found_driver {}
    set found_loads {}
    foreach iterm [$net getITerms] {
        set pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend found_driver $pin } else { lappend found_loads $pin }
    }
    if {$found_driver ne [list $driver] || [lsort $found_loads] ne [lsort $loads]} {
        error "eco: net $name has driver $found_driver and loads $found_loads, not $driver and $loads"
    }
    return $net
}
set request [expect_net u_core_cfg/_002_ u_core_cfg/_185_/Y {u_core_cfg/_186_/A}]
set ring_reset [expect_net _1855_ u_ring_reset_core_sync/u_bypass_logic/Y {_2509_/B}]
set request_low [expect_net u_core_cfg/_001_ {u_core_cfg/u_req_sync/stage2$_DFF_P_/QN} \
    {u_core_cfg/_282_/A u_core_cfg/_185_/A hold27569/A}]
set ack_low [expect_net _1369_ {u_core_cfg/cfg_ack$_SDFFE_PP0P_/QN} \
    {u_core_cfg/_186_/B u_ring/u_cfg_send/u_ack_sync/_05_/A {u_core_status/st_bundle[31]$_DFFE_PP_/SI}}]
set take_gate [$block findInst {u_core_cfg\/_186_}]
if {$take_gate eq "NULL"} { set take_gate [$block findInst u_core_cfg/_186_] }
if {$take_gate eq "NULL"} { error "eco: no instance u_core_cfg/_186_" }
if {[[$take_gate getMaster] getName] ne "AND2x2_ASAP7_75t_L"} { error "eco: u_core_cfg/_186_ is not the take gate" }
set ack_gate NULL
foreach iterm [$request_low getITerms] {
    if {[plain_name [$iterm getInst]] eq "u_core_cfg/_282_"} { set ack_gate [$iterm getInst] }
}
if {$ack_gate eq "NULL" || [[$ack_gate getMaster] getName] ne "NOR2x1_ASAP7_75t_L"} { error "eco: u_core_cfg/_282_ is not the acknowledge gate" }

# cells and connections before the edit
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] }]
}
set cells_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# the edit
set db [ord::get_db]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco_ring_run_inverter]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] eco_request_gate]
set ring_run [odb::dbNet_create $block eco_ring_run]
set request_run [odb::dbNet_create $block eco_request_run]
set hold [odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_L] eco_ack_hold_gate]
set ack_block [odb::dbNet_create $block eco_ack_block]
[$inverter findITerm A] connect $ring_reset
[$inverter findITerm Y] connect $ring_run
[$gate findITerm A] connect $request
[$gate findITerm B] connect $ring_run
[$take_gate findITerm A] disconnect
[$take_gate findITerm A] connect $request_run
[$gate findITerm Y] connect $request_run
[$hold findITerm A1] connect $ack_low
[$hold findITerm A2] connect $ring_reset
[$hold findITerm B] connect $request_low
[$hold findITerm Y] connect $ack_block
[$ack_gate findITerm A] disconnect
[$ack_gate findITerm A] connect $ack_block

# new cells go beside the take gate, and only they may move in legalization
set origin [$take_gate getLocation]
foreach inst [list $inverter $gate $hold] {
    $inst setLocation {*}$origin
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in [list $inverter $gate $hold] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# wires of nets whose pins changed or moved are removed and routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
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
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/reports/12_reset_order_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build_dir/reports/12_reset_order_antennas.rpt]

filler_placement $fill_cells
global_connect
check_placement
save_stage 12_reset_order

# figures of the edit, then timing on the new extraction
set moved 0
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { incr added; continue }
    if {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} { incr moved }
}
extract_wires 12_reset_order
report_stage 12_reset_order
report_routing 12_reset_order $antennas
report_checks -path_delay max -through [$gate findITerm Y] -format full_clock_expanded \
    > $build_dir/reports/12_reset_order_new_path.txt
set handle [open $build_dir/reports/12_reset_order.txt a]
foreach {name value} [list cells_added $added cells_moved $moved nets_routed_again [dict size $touched] \
    setup_wns_ps_start [format %.1f [dict get $before setup]] hold_wns_ps_start [format %.1f [dict get $before hold]]] {
    puts $handle "$name $value"
    puts "$name $value"
}
close $handle
