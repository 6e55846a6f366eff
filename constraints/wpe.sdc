# times in ps, loads in fF

# mode
if {![info exists wpe_mode]} { set wpe_mode func }
if {$wpe_mode eq "func"} {
    set core_period 690
} else {
    set core_period 10000
}
set ring_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan muxes, clock gate test enables and reset bypass off, shift mode holds them on
if {$wpe_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# stream ports
if {$wpe_mode eq "func"} {
    set stream_budgets {cur 280 ref 310 gyro 250 out 345}
} else {
    set stream_budgets {cur 4000 ref 4000 gyro 4000 out 4000}
}
dict for {prefix budget} $stream_budgets {
    set inputs [get_ports -filter "direction == input" ${prefix}_*]
    set outputs [get_ports -filter "direction == output" ${prefix}_*]
    set_input_delay {*}$core_outside -max $budget $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
    set_output_delay {*}$core_outside -max $budget $outputs
    set_output_delay {*}$core_outside -min 0 $outputs
}

# ring ports
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports, chain 15 on the ring clock
set test_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# registers that capture from the other clock, by full instance name: synchronizer first stages, and
# the bundles that stay stable from the request until the synchronized acknowledge
set core_capture {u_core_*/*_sync/stage1* u_core_cfg/cfg_next*}
set ring_capture {u_ring/*_sync/stage1* u_ring/u_status_receive/st_frame* u_ring/u_status_receive/st_block_max*
    u_ring/u_status_receive/st_match_cycles* u_ring/u_status_receive/st_end_cycles*}
set crossing_bound $core_period

proc capture_pins {patterns} {
    set cells {}
    set found {}
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells $cell
                dict set found $pattern 1
            }
        }
    }
    foreach pattern $patterns {
        if {![dict exists $found $pattern]} { error "capture pattern $pattern matches no register" }
    }
    return [get_pins -of_objects $cells -filter "name == D"]
}
set core_capture_pins [capture_pins $core_capture]
set ring_capture_pins [capture_pins $ring_capture]

# ring to core: only the launch and the wire are bounded, because the capture waits for a synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_capture_pins
# ring to core: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to $core_capture_pins

# core to ring: as above in the other direction
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ring_capture_pins
# core to ring: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $ring_capture_pins

# resets are asynchronous inputs, sampled by their synchronizers and passed straight through in test mode;
# in functional mode test_mode at 0 stops them at the bypass cell, so they reach only the first stages
if {$wpe_mode eq "func"} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] \
        -to [capture_pins {u_*reset*_sync/stage1*}]
} else {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
}
# resets have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
