source flow/common.tcl
open_stage 8_cts -corners -tree -parasitics placement

# a share of every layer kept for the detailed router; the stage stops on any overflow
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $routing_adjustment
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/9_grt_congestion.rpt -verbose

# repair on the global routes, which follow the moved cells
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_electrical
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -max_utilization $repair_max_utilization
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_grt_congestion_repaired.rpt

# antennas by metal bridges, since the kit has no diode cell
repair_antennas -jumper_only

estimate_parasitics -global_routing
report_stage 9_grt

save_stage 9_grt
