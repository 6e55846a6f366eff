source flow/common.tcl
open_stage 9_grt -corners -tree -parasitics global_routing

detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $build_dir/reports/10_route_drc.rpt -verbose 1

# antennas left after the bridges of the global route stage and the router's own repair
set antennas [check_antennas -report_file $build_dir/reports/10_route_antennas.rpt]

# every row filled with plain fillers, since decap cells dropped in after routing can break spacing to wires
filler_placement $fill_cells
global_connect
check_placement

# the database and the DEF go out before extraction, which drops the router's patches
save_stage final

extract_wires final
report_stage 10_route
report_routing 10_route $antennas
