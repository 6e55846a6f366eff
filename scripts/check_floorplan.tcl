source flow/settings.tcl
source flow/macros.tcl
source $platform_dir/views.tcl
set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)

# another stage name would skip the utilization and scan checks without a word
if {$stage ni {floorplan placed}} { error "FAIL stage $stage is neither floorplan nor placed" }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
proc check {ok message} {
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}
proc um {dbu} { expr {double($dbu) / $::units} }
proc plain_name {object} { string map {\\ ""} [$object getName] }

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
check [expr {abs($aspect - $aspect_ratio) <= 0.02}] [format "core aspect %.3f, target %.2f" $aspect $aspect_ratio]

# utilization of the synthesized cells and the macros, at the floorplan
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tap_master} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
    check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "floorplan utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# macros: column, slot, orientation, abutment, grids
set slots [macro_slots]
set found {}
set seeds {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "[plain_name $inst] on the manufacturing grid"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[plain_name $inst] fixed"
    if {[$master getName] eq $seed_master} {
        lappend seeds $inst
        continue
    }
    set key [macro_key [plain_name $inst]]
    if {![dict exists $slots $key]} {
        check 0 "[plain_name $inst] matches a bank of the columns"
        continue
    }
    dict set found $key $inst
}
check [expr {[dict size $found] == [dict size $slots]}] "[dict size $found] of [dict size $slots] column macros present"
check [expr {[llength $seeds] == 1}] "one seed table"

set column_box {}
dict for {key place} $slots {
    if {![dict exists $found $key]} continue
    lassign $place column slot
    set inst [dict get $found $key]
    set box [$inst getBBox]
    set orient [dict get $column_orient $column]
    check [expr {[$inst getOrient] eq $orient}] "$key in column $column is $orient (found [$inst getOrient])"
    check [expr {[$box yMin] % 48 == 0}] "$key on the M4 track grid"
    if {[dict exists $column_box $column]} {
        lassign [dict get $column_box $column] x0 y0 x1 y1
        dict set column_box $column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set column_box $column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set slot_y $column $slot [$box yMin]
    dict set slot_x $column $slot [$box xMin]
    dict set slot_height $column [$box getDY]
}
dict for {column ys} $slot_y {
    set height [dict get $slot_height $column]
    set xs [lsort -unique [dict values [dict get $slot_x $column]]]
    check [expr {[llength $xs] == 1}] "column $column stands in one line"
    set stacked 1
    set pitch [expr {$height + round($macro_gap * $units)}]
    dict for {slot y} $ys {
        if {[dict exists $ys [expr {$slot + 1}]] && [dict get $ys [expr {$slot + 1}]] != $y - $pitch} { set stacked 0 }
    }
    check $stacked [format "column %s stacked north to south in slot order, %.3f um apart" $column $macro_gap]
}
lassign [dict get $column_box A] ax0 - ax1 -
lassign [dict get $column_box B] bx0 - bx1 -
lassign [dict get $column_box C] cx0 - cx1 -
lassign [dict get $column_box D] dx0 - dx1 -
check [expr {$ax0 == [$core xMin]}] "column A on the west edge"
check [expr {$dx1 == [$core xMax]}] "column D on the east edge"
check [expr {$bx1 == $cx0}] "columns B and C back to back"
check [expr {$ax1 < $bx0 && $cx1 < $dx0}] [format "channels of %.2f and %.2f um" [um [expr {$bx0 - $ax1}]] [um [expr {$dx0 - $cx1}]]]
if {[llength $seeds] == 1} {
    set box [[lindex $seeds 0] getBBox]
    check [expr {[$box xMin] >= $cx1 && [$box xMax] <= $dx0}] "seed table in channel 2"
    check [expr {[$box yMax] > [lindex [dict get $column_box C] 3] - [$box getDY]}] "seed table at the north end"
}

# keep-outs around the columns and the seed table
set keepouts {}
set halo_x [expr {round($macro_halo * $units)}]
set halo_y [expr {round($row_halo * $units)}]
foreach column {A B C D} {
    lassign [dict get $column_box $column] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
foreach inst $seeds {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [plain_name $inst]
            break
        }
    }
}
check [expr {[llength $intruders] == 0}] "no cell inside a macro keep-out, [llength $intruders] found [lrange $intruders 0 4]"

# pins: sides, layers and the north order of the pin file
set edges {}
set handle [open $pin_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] == 2} {
        set edge [lindex $line 0]
        dict set edges $edge layer [lindex $line 1]
        dict set edges $edge pins {}
    } else {
        dict with edges $edge { lappend pins $line }
    }
}
close $handle
set side_of {}
set north {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        check 0 "$name has one pin shape"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side ""
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box xMin] == [$die xMin]} { set side west }
    dict set side_of $name [list $side $layer]
    if {$side eq "north"} { lappend north [list [$box xMin] $name] }
}
set misplaced {}
dict for {edge entry} $edges {
    foreach pin [dict get $entry pins] {
        if {![dict exists $side_of $pin] || [dict get $side_of $pin] ne [list $edge [dict get $entry layer]]} { lappend misplaced $pin }
    }
}
check [expr {[llength $misplaced] == 0}] "every pin on the side and layer of the pin file, [llength $misplaced] not [lrange $misplaced 0 4]"
set listed [concat {*}[lmap {edge entry} $edges { dict get $entry pins }]]
check [expr {[llength $listed] == [dict size $side_of]}] "the pin file lists all [dict size $side_of] signal ports"
set order [lmap entry [lsort -integer -index 0 $north] { lindex $entry 1 }]
set expected [dict get $edges north pins]
set first_difference ""
for {set i 0} {$i < [llength $expected]} {incr i} {
    if {[lindex $order $i] ne [lindex $expected $i]} {
        set first_difference "at $i: [lindex $order $i] where the file has [lindex $expected $i]"
        break
    }
}
check [expr {$order eq $expected}] "north pins west to east in the order of the pin file [string trim $first_difference]"

# supply pins on M9, signals and their wires on M1 to M7
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
if {$stage eq "placed"} {
    check [expr {[lsort -unique $supply_layers] eq "M9"}] "supply pins on M9 (found [lsort -unique $supply_layers])"
}
check [expr {$max_route_layer eq "M7"}] "the flow routes signals up to $max_route_layer"
set high_wires 0
set section ""
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)} $line -> section]} continue
    if {$section eq "NETS" && [regexp {\m(M8|M9|Pad)\M} $line]} { incr high_wires }
}
close $handle
check [expr {$high_wires == 0}] "no signal wire above M7, $high_wires found"

# scan chains, from the placed layout on
if {$stage eq "placed"} {
    set scan_masters [dict values $scan_pairs]

    # the clock port that a clock pin hangs from, through buffers, inverters and clock gates
    proc clock_root {iterm} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[info exists ::clock_roots($net)]} { return $::clock_roots($net) }
        set root ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
        }
        if {$root eq ""} {
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} { set input [$driver findITerm A] }
                if {$input ne "NULL"} { set root [clock_root $input] }
                break
            }
        }
        set ::clock_roots($net) $root
        return $root
    }

    # the scan input pins and output ports that a net reaches through buffers and inverters
    proc scan_loads {net} {
        set loads {}
        set nets [list $net]
        for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "SI" && [[$inst getMaster] getName] in $::scan_masters} {
                        lappend loads [list flop $inst]
                    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                        set out [[$inst findITerm Y] getNet]
                        if {$out ne "NULL"} { lappend next $out }
                    }
                }
            }
            set nets $next
        }
        return $loads
    }

    proc first_stage {inst} {
        foreach pattern $::sync_first_stage_patterns {
            if {[string match $pattern [plain_name $inst]]} { return 1 }
        }
        return 0
    }

    set chained {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set domain [expr {$chain == $ring_chain ? $ring_clock : $core_clock}]
        set port [$block findBTerm "$scan_in_port\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set flops {}
        set ended 0
        set broken ""
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            set next [lsearch -all -inline -index 0 $loads flop]
            set outs [lsearch -all -inline -index 0 $loads port]
            if {"$scan_out_port\[$chain\]" in [lmap out $outs { lindex $out 1 }] && ![llength $next]} {
                set ended 1
                break
            }
            if {[llength $next] != 1} {
                set broken "[llength $next] scan inputs after [llength $flops] flops"
                break
            }
            set inst [lindex $next 0 1]
            if {[dict exists $chained $inst]} {
                set broken "[plain_name $inst] is on two chains"
                break
            }
            dict set chained $inst $chain
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        check $ended "chain $chain runs from $scan_in_port\[$chain\] to $scan_out_port\[$chain\] through [llength $flops] flops $broken"
        set foreign [lsearch -all -inline -not [lmap inst $flops { clock_root [$inst findITerm CLK] }] $domain]
        check [expr {[llength $flops] > 0 && [llength $foreign] == 0}] "chain $chain holds only $domain flops"
        check [expr {[llength $flops] == 0 || ![first_stage [lindex $flops end]]}] "chain $chain does not end on a synchronizer first stage"
        set split 0
        for {set i 0} {$i < [llength $flops] - 1} {incr i} {
            set inst [lindex $flops $i]
            if {![first_stage $inst]} continue
            set follower [lindex $flops [expr {$i + 1}]]
            set direct 0
            foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
                if {[$iterm getInst] eq $follower} { set direct 1 }
            }
            if {!$direct} { incr split }
        }
        check [expr {$split == 0}] "chain $chain keeps each synchronizer first stage beside its second stage"
    }
    set scan_flops 0
    set unscanned_sync {}
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $scan_masters} { incr scan_flops }
        set skipped 0
        foreach pattern $scan_skip_patterns {
            if {[string match $pattern [plain_name $inst]]} { set skipped 1 }
        }
        if {$skipped && $master in $scan_masters} { lappend unscanned_sync [plain_name $inst] }
        if {!$skipped && [regexp {^(DFF|DHL|DLL)} $master]} { lappend plain_flops [plain_name $inst] }
    }
    check [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on the chains"
    check [expr {[llength $plain_flops] == 0}] "every flop but the reset synchronizers is a scan flop, [llength $plain_flops] are not [lrange $plain_flops 0 2]"
    check [expr {[llength $unscanned_sync] == 0}] "reset synchronizers are not scanned ($unscanned_sync)"

    # scan enable tree
    set widest 0
    set enables 0
    set nets [list [[$block findBTerm $scan_enable_port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set fanout 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr fanout
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SE"} { incr enables }
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
            }
            set widest [expr {max($widest, $fanout)}]
        }
        set nets $next
    }
    check [expr {$enables >= $scan_flops}] "$scan_enable_port reaches $enables scan enable pins"
    check [expr {$widest <= $max_fanout}] "$scan_enable_port buffer tree fanout at most $widest, limit $max_fanout"
}

puts "check_floorplan: $stage, $failures failed"
if {$failures} { exit 1 }
