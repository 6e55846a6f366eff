source flow/common.tcl
open_stage 7_place -corners

# trees for both clocks from their west pins
# every macro hangs on the register tree behind its own clock gate, which the tree builder balances
# like any other gated branch, so the macro clock pins stay connected (see the clock report)
clock_tree_synthesis

# port budgets now count from the mean arrival of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# setup, the fanout limit on what setup repair buffered anew, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_design -case_ports -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts

save_stage 8_cts
