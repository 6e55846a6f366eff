# Chains are stitched again once the tree stands, in the order in which a walk down the tree meets its
# leaves, so that neighbours in a chain share a leaf buffer or hang from the same branch. Across two
# leaves the shift path sees their skew, and at FF most of those hops needed hold buffers.

set block [ord::get_db_block]
set scan_masters [dict values $scan_pairs]

proc is_clock_cell {inst} {
    regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]
}

proc clock_output {inst} {
    foreach pin {Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# scan flops and synchronizer first stages, which keep their place in front of their second stage
set scan_flops {}
set leaders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set first 0
    foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [plain_name $inst]]} { set first 1 }
    }
    if {$first} {
        set next [data_loads [output_net $inst]]
        if {[llength $next] != 1 || [[[lindex $next 0] getMaster] getName] ni $scan_masters} {
            error "synchronizer stage [plain_name $inst] has no single scanned second stage"
        }
        dict set leaders [lindex $next 0] $inst
    } else {
        dict set scan_flops $inst 1
    }
}

# walk down a clock net: its own flops in a greedy nearest-neighbour order from where the walk stands,
# then its clock cells from the nearest on
proc walk {net} {
    global scan_flops here visited
    if {[info exists visited($net)]} return
    set visited($net) 1
    set flops {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [dict exists $scan_flops $inst]} {
            lappend flops $inst
        } elseif {[is_clock_cell $inst] && $pin in {A CLK}} {
            lappend cells $inst
        }
    }
    set order {}
    while {[llength $flops] > 0} {
        lassign $here x0 y0
        set best 0
        set best_distance {}
        set index 0
        foreach inst $flops {
            lassign [location $inst] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        set here [location $inst]
    }
    while {[llength $cells] > 0} {
        lassign $here x0 y0
        set cells [lsort -command [list closer $x0 $y0] $cells]
        set inst [lindex $cells 0]
        set cells [lrange $cells 1 end]
        set out [clock_output $inst]
        if {$out ne "NULL"} { lappend order {*}[walk $out] }
    }
    return $order
}

proc closer {x0 y0 a b} {
    lassign [location $a] xa ya
    lassign [location $b] xb yb
    expr {(abs($xa - $x0) + abs($ya - $y0)) - (abs($xb - $x0) + abs($yb - $y0))}
}

set orders {}
foreach clock [list $core_clock $ring_clock] {
    set here {0 0}
    dict set orders $clock [walk [[$block findBTerm $clock] getNet]]
}
set walked [expr {[llength [dict get $orders $core_clock]] + [llength [dict get $orders $ring_clock]]}]
if {$walked != [dict size $scan_flops]} {
    error "the walk down the clock trees met $walked of [dict size $scan_flops] scan flops"
}

# the nets at the ports: past the input buffer of scan_in and into the output buffer of scan_out
proc port_load_net {port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}
proc port_driver_iterm {port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} { return [$inst findITerm A] }
    }
    return NULL
}

# old links out, with the nets and the repair buffers and inverters that only they used; the port buffers stay
set in_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set in_nets $chain [port_load_net [$block findBTerm "$scan_in_port\[$chain\]"]]
}
set kept {}
foreach net [dict values $in_nets] { dict set kept [$net getName] 1 }
set emptied {}
foreach inst [concat [dict keys $scan_flops] [dict values $leaders]] {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} { lappend emptied $net }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set iterm [port_driver_iterm $port]
    if {$iterm eq "NULL"} { error "$scan_out_port\[$chain\] has no output buffer" }
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} { lappend emptied $net }
    dict set out_pins $chain $iterm
}
set removed_buffers 0
set removed_nets 0
set gone {}
while {[llength $emptied] > 0} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    set name [$net getName]
    if {[dict exists $gone $name] || [dict exists $kept $name]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![dict exists $scan_flops $inst]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr removed_buffers
            if {$input ne "NULL"} { lappend emptied $input }
        }
    }
    dict set gone $name 1
    odb::dbNet_destroy $net
    incr removed_nets
}

# 15 core chains of equal length and the ring chain, each from its port along the walk
set chains {}
set core_order [dict get $orders $core_clock]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [lrange $core_order $first $last]
}
dict set chains $ring_chain [dict get $orders $ring_clock]

# SDFH has only a QN output, so the shifted data inverts at every flop of a chain
set report [open $build_dir/scan_chains.txt w]
set leaf_changes 0
dict for {chain insts} $chains {
    set linked {}
    foreach inst $insts {
        if {[dict exists $leaders $inst]} { lappend linked [dict get $leaders $inst] }
        lappend linked $inst
    }
    set net [dict get $in_nets $chain]
    set previous_leaf ""
    foreach inst $linked {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
        set previous_leaf $leaf
    }
    [dict get $out_pins $chain] connect $net
    puts $report "chain $chain [llength $linked] [plain_name [lindex $linked 0]] [plain_name [lindex $linked end]]"
    puts "scan: chain $chain, [llength $linked] flops"
}
close $report
puts "scan: restitched along the tree, $leaf_changes hops between leaves, $removed_buffers buffers and $removed_nets nets of the old links removed"
