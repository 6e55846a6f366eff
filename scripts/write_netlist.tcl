source flow/common.tcl
set stage $::env(NETLIST_STAGE)
set out_dir $::env(NETLIST_DIR)
open_stage $stage -no_sdc
file mkdir $out_dir

# taps, fill and decaps have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend physical [$master getName] }
    }
}

# the stage's netlist, with scan
write_verilog -remove_cells $physical $out_dir/$stage.v

# functional copy for the equivalence check
# the chains drive scan_out while the RTL ties it to zero, so these ports are dropped here and from the reference
set block [ord::get_db_block]
set dropped 0
foreach bterm [$block getBTerms] {
    if {![string match "$scan_out_port\\\[*\\\]" [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr dropped
}
if {$dropped != $scan_chains} { error "expected $scan_chains scan outputs, found $dropped" }
write_verilog -remove_cells $physical $out_dir/${stage}_functional.v
puts "netlist: $stage, [llength [$block getInsts]] instances, $dropped scan outputs dropped from the functional copy"
