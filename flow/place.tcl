source flow/common.tcl
open_stage 6_stitch

# timing-driven placement from where the first one left the cells, now with the chains
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# a buffer at every port, so that no port drives or loads logic directly
buffer_ports -inputs -outputs

# tie cells beside their loads
set_max_fanout $max_fanout [current_design]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]

# spare clusters, before electrical repair builds the scan enable tree over their flops
source flow/spares.tcl

# electrical repair, which also builds the scan enable tree
repair_electrical
detailed_placement

# setup repair on estimated wires and ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_stage 7_place

save_stage 7_place
