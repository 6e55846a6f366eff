source flow/common.tcl
open_stage 6_stitch

# timing-driven placement from where the first one left the cells, now with the chains
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# electrical repair, which also builds the scan enable tree
set_max_fanout $max_fanout [current_design]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_design -case_ports -max_utilization $repair_max_utilization
detailed_placement

# setup repair on estimated wires and ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement

# reports
estimate_parasitics -placement
file mkdir $build_dir/reports
set report [open $build_dir/reports/7_place.txt w]
set core [[ord::get_db_block] getCoreArea]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $cell_area / (double([$core dx]) * [$core dy])}]
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $report [format "utilization_pct %.1f" $utilization]
puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $report
puts [read [open $build_dir/reports/7_place.txt]]
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/7_place_setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $build_dir/reports/7_place_setup.txt
report_checks -path_delay min -group_path_count 3 > $build_dir/reports/7_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_place_electrical.txt

save_stage 7_place
