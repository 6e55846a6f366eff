source flow/common.tcl
open_stage 7_place -corners

# trees for both clocks from their west pins, planned in the specification's clocking section
# every macro hangs on the register tree behind its own clock gate, so the macro clock pins stay connected
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
    -sink_clustering_buffer $clock_leaf_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -useful_skew $clock_useful_skew -apply_ndr $clock_ndr

source flow/scan_restitch.tcl

# port budgets now count from the mean arrival of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# setup, the fanout limit on what setup repair buffered anew, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_electrical
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -max_utilization $repair_max_utilization
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts

save_stage 8_cts
