source flow/settings.tcl
source $platform_dir/views.tcl
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FILE)
file mkdir $out_dir
set_thread_count $threads

# libraries, slow corner, LVT first so that it sets the units and the flops; macros last
read_liberty {*}$libs_SS {*}$macro_libs
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

# keep every register as written, for the RTL equivalence check and the scan chains
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_flatten_separator /
set_keep_hierarchy -all -across

read_rtl -top $top_module {*}$rtl_files
link_design $top_module
read_sdc -read_dir /opt/signoff $sdc_file
# SLVT twins count 30% larger, so they go only where the clock needs them; at the default 4% synthesis took
# 14,179 SLVT cells, at 30% 4,230, for the same estimated miss of the clock
set_layout_estimate -figures {leak_price 0.3}
# Inner stages guide the equivalence check and leave the netlist as it is. The high effort met the clock
# estimate 3 ps closer for 2,188 fewer cells, and the layout's setup repair then rebuilt 5,159 fewer cones of
# logic (552 um2), which the spare cells of release 1.3 needed to stay within the cell area goal.
synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 1 -group_path_count 3
write_netlist -flat -paths $out_dir/$design_name.v

# cells and area by top-level unit
set counts {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    dict incr counts $unit
}
set handle [open $out_dir/cells_by_unit.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $counts] { puts $handle [format "%-16s %8d" $unit $count] }
close $handle
puts [read [open $out_dir/cells_by_unit.txt]]
