source flow/common.tcl
open_stage 3_pdn -no_sdc

# swap plain flops for their scan twins by odb, because scan_replace crashes on this kit
# reset synchronizers stay plain by name, and the clock gate cells have their own test enable
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $master]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip_patterns {
        if {[string match $pattern [plain_name $inst]]} { set skip 1 }
    }
    if {$skip} {
        incr skipped
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $master]] $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, $skipped left out by name"
global_connect

save_stage 4_scan
