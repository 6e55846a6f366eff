source flow/common.tcl
open_stage 5_global -no_sdc

set block [ord::get_db_block]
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

# scan flops by clock domain, synchronizer first stages kept in front of their second stage
set domains {}
set leaders {}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni [list $core_clock $ring_clock]} { error "scan flop [plain_name $inst] is clocked from '$root'" }
    incr flops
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
        continue
    }
    dict lappend domains $root $inst
}

# chains by location, in bands from south to north, each running east along its lower half and back west along its upper half
proc order {insts} {
    set placed [lmap inst $insts { list $inst {*}[$inst getLocation] }]
    return [lsort -integer -index 2 $placed]
}
proc serpentine {band} {
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -index 1 [lrange [lsort -integer -index 2 $band] 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange [lsort -integer -index 2 $band] $half end]]
    return [lmap entry [concat $out $back] { lindex $entry 0 }]
}

set chains {}
set core_flops [order [dict get $domains $core_clock]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [serpentine [lrange $core_flops $first $last]]
}
dict set chains $ring_chain [serpentine [order [dict get $domains $ring_clock]]]

# stitch from scan_in along the chain to scan_out
# SDFH has only a QN output, so the shifted data inverts at every flop of a chain
set report [open $build_dir/scan_chains.txt w]
dict for {chain insts} $chains {
    set linked {}
    foreach inst $insts {
        if {[dict exists $leaders $inst]} { lappend linked [dict get $leaders $inst] }
        lappend linked $inst
    }
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $port connect $net
    }
    foreach inst $linked {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $port connect $net
    puts $report "chain $chain [llength $linked] [plain_name [lindex $linked 0]] [plain_name [lindex $linked end]]"
    puts "scan: chain $chain, [llength $linked] flops"
}
close $report

save_stage 6_stitch
