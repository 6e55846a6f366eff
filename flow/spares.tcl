# Spare clusters on a grid of windows over the two channels and the north strip, with the revision byte's
# tie cells set side by side. Sourced by the placement stage after the port buffers.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_pairs]
set row_height 0.27
set site_width 0.054

proc microns {value} { expr {double($value) / $::units} }

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    if {$net eq "NULL"} { return "" }
    if {[info exists ::clock_ports($net)]} { return $::clock_ports($net) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set input [[$iterm getInst] findITerm CLK]
            if {$input eq "NULL"} { set input [[$iterm getInst] findITerm A] }
            if {$input ne "NULL"} { set port [clock_port [$input getNet]] }
            break
        }
    }
    set ::clock_ports($net) $port
    return $port
}

# logic regions from the macro columns
set core [$block getCoreArea]
set columns {}
set column_bottom {}
set column_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $column_master} continue
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {$column_bottom eq "" || $bottom < $column_bottom} { set column_bottom $bottom }
    if {$column_top eq "" || $top > $column_top} { set column_top $top }
}
set columns [lsort -real -index 0 -unique $columns]
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {[lindex $right 0] - [lindex $left 1] >= $channel_min_width} { lappend channels [list [lindex $left 1] [lindex $right 0]] }
}
if {[llength $channels] != 2} { error "found [llength $channels] channels between [llength $columns] macro columns" }
set regions [dict create \
    c1 [list {*}[lindex $channels 0] $column_bottom $column_top] \
    c2 [list {*}[lindex $channels 1] $column_bottom $column_top] \
    ns [list [microns [$core xMin]] [microns [$core xMax]] $column_top [microns [$core yMax]]]]

# scan flops by domain, with their places; a synchronizer's first stage keeps its second stage behind it
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni [list $core_clock $ring_clock]} continue
    set first 0
    foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [plain_name $inst]]} { set first 1 }
    }
    if {$first} continue
    dict lappend flops $port [list $inst {*}[centre $inst]]
}
set ring_total [llength [dict get $flops $ring_clock]]

# the scan input that a flop's output drives directly, where it drives exactly one
proc next_scan_input {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return NULL }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
    }
    expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}
}

proc make_cell {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A spare flop joins the chain right after the flop next to it, and takes that flop's clock net, so the tree
# builder puts both in one leaf and the restitch after the tree keeps them neighbours.
proc add_spare_flop {name x y entries tie_low} {
    set candidates [lsort -real -index 3 [lmap entry $entries {
        lassign $entry inst fx fy
        list $inst $fx $fy [expr {hypot($fx - $x, $fy - $y)}]
    }]]
    foreach entry $candidates {
        set neighbour [lindex $entry 0]
        set next [next_scan_input $neighbour]
        if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} { error "no scan flop with a single scan load near $name" }
    set inst [make_cell $name SDFHx1_ASAP7_75t_L $x $y]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$inst findITerm D] connect $tie_low
    set link [$next getNet]
    $next disconnect
    [$inst findITerm SI] connect $link
    set out [odb::dbNet_create $::block "${name}_scan"]
    [$inst findITerm QN] connect $out
    $next connect $out
    return $inst
}

# clusters at the window centres, each cell in short rows from the centre's row on
file mkdir $build_dir/reports
set report [open $build_dir/reports/7_spares.txt w]
set kept {}
set spare_count 0
set ring_clusters {}
dict for {region box} $regions {
    lassign $box x0 x1 y0 y1
    set across [expr {int(ceil(($x1 - $x0) / $spare_pitch - 1e-9))}]
    set up [expr {int(ceil(($y1 - $y0) / $spare_pitch - 1e-9))}]
    set width [expr {($x1 - $x0) / $across}]
    set height [expr {($y1 - $y0) / $up}]
    for {set row 0} {$row < $up} {incr row} {
        for {set column 0} {$column < $across} {incr column} {
            set index [expr {$row * $across + $column}]
            set prefix [format "spare_%s_%02d" $region $index]
            set wx0 [expr {$x0 + $column * $width}]
            set wy0 [expr {$y0 + $row * $height}]
            set cx [expr {$wx0 + $width / 2}]
            set cy [expr {$wy0 + $height / 2}]

            set ring_here 0
            foreach entry [dict get $flops $ring_clock] {
                lassign $entry inst fx fy
                if {$fx >= $wx0 && $fx < $wx0 + $width && $fy >= $wy0 && $fy < $wy0 + $height} { incr ring_here }
            }
            set ring [expr {$ring_here >= $spare_ring_share * $ring_total}]

            set cells {}
            foreach {kind master count tie} $spare_cells {
                for {set number 0} {$number < $count} {incr number} { lappend cells [list $kind $master $number $tie] }
            }
            for {set number 0} {$number < $spare_flops} {incr number} { lappend cells [list flop SDFHx1_ASAP7_75t_L $number core] }
            if {$ring} {
                for {set number 0} {$number < $spare_flops} {incr number} { lappend cells [list ringflop SDFHx1_ASAP7_75t_L $number ring] }
                lappend ring_clusters $prefix
            }

            set high [make_cell ${prefix}_tiehi_0 TIEHIx1_ASAP7_75t_L $cx $cy]
            set low [make_cell ${prefix}_tielo_0 TIELOx1_ASAP7_75t_L [expr {$cx + $site_width * 3}] $cy]
            set high_net [odb::dbNet_create $block ${prefix}_high]
            set low_net [odb::dbNet_create $block ${prefix}_low]
            [$high findITerm H] connect $high_net
            [$low findITerm L] connect $low_net
            set members [list $high $low]

            set x [expr {$site_width * round(($cx - $spare_row_length / 2) / $site_width)}]
            set y [expr {$row_height * (round($cy / $row_height) + 1)}]
            set left $x
            foreach cell $cells {
                lassign $cell kind master number tie
                set name ${prefix}_${kind}_$number
                set master_width [microns [[$db findMaster $master] getWidth]]
                if {$x + $master_width > $left + $spare_row_length} {
                    set x $left
                    set y [expr {$y + $row_height}]
                }
                if {$tie eq "core"} {
                    set inst [add_spare_flop $name $x $y [dict get $flops $core_clock] $low_net]
                } elseif {$tie eq "ring"} {
                    set inst [add_spare_flop $name $x $y [dict get $flops $ring_clock] $low_net]
                } else {
                    set inst [make_cell $name $master $x $y]
                    set net [expr {$tie eq "high" ? $high_net : $low_net}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $net }
                    }
                    lappend kept $inst
                }
                lappend members $inst
                set x [expr {$x + $master_width}]
            }
            lappend kept $high $low
            foreach net [list $high_net $low_net] {
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$loads > $max_fanout} { error "$prefix ties $loads inputs to [$net getName], more than $max_fanout" }
            }
            $high_net setDoNotTouch 1
            $low_net setDoNotTouch 1
            incr spare_count [llength $members]
            puts $report [format "%s %.2f %.2f %d cells %d ring flops in the window" $prefix $cx $cy [llength $members] $ring_here]
        }
    }
}

# combinational spares and ties stay as built; the flops stay free for the tree builder and the restitch
foreach inst $kept { $inst setDoNotTouch 1 }

# each revision bit's unconnected tie cell in the row above its connected one
set revision_bits 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match $revision_pattern $name] || ![regexp {u_high$} $name]} continue
    set twin [$block findInst [string map {u_high u_low} [$inst getName]]]
    if {$twin eq "NULL"} { error "revision tie cell $name has no twin" }
    set net [[$inst findITerm H] getNet]
    set used [expr {$net ne "NULL" && [llength [$net getITerms]] > 1 ? $inst : $twin}]
    set spare [expr {$used eq $inst ? $twin : $inst}]
    lassign [$used getLocation] x y
    $spare setLocation $x [expr {$y + [dbu $row_height]}]
    incr revision_bits
}
if {$revision_bits != 8} { error "found $revision_bits revision bits, expected 8" }

global_connect
puts $report "ring clusters: $ring_clusters"
close $report
puts "spares: $spare_count cells in [llength [dict keys $regions]] regions, ring flops in [llength $ring_clusters] clusters ($ring_clusters)"
