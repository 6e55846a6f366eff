source flow/settings.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }
source flow/macros.tcl
source $platform_dir/views.tcl
set_thread_count $threads

proc read_libraries {{corners {}}} {
    global libs_SS macro_libs
    if {$corners eq ""} {
        foreach lib [concat $libs_SS $macro_libs] { read_liberty $lib }
        return
    }
    set ::loaded_corners [dict keys $corners]
    define_corners {*}$::loaded_corners
    dict for {corner kit_corner} $corners {
        foreach lib [concat [set ::libs_$kit_corner] $macro_libs] { read_liberty -corner $corner $lib }
    }
}

proc read_technology {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# a stage's checkpoint with its timing set up
# options: -no_sdc, -corners (slow and fast loaded), -tree (clocks propagated), -parasitics placement,
# global_routing or a SPEF file, read ahead of the constraints so that port budgets see the wires
proc open_stage {name args} {
    global build_dir platform_dir min_route_layer max_route_layer min_clock_layer m8_resistance m9_resistance
    if {"-corners" in $args} {
        read_libraries $::analysis_corners
    } else {
        read_libraries
    }
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
    set_dont_use $::dont_use
    set_opt_config -limit_sizing_leakage $::sizing_leakage_limit

    set at [lsearch $args -parasitics]
    if {$at >= 0} {
        set parasitics [lindex $args $at+1]
        if {$parasitics in {placement global_routing}} {
            estimate_parasitics -$parasitics
        } else {
            read_spef $parasitics
        }
    }
    if {"-no_sdc" in $args} return

    # port budgets follow the mean clock arrival once the tree stands, and repairs behind the tree keep
    # the fanout limit that the scan enable tree was built to
    set ::clock_tree_built [expr {"-tree" in $args}]
    read_sdc $::flow_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_max_fanout $::max_fanout [current_design]
    }
}

# parasitics of the routed wires, handed to the timer through a SPEF file
proc extract_wires {name} {
    global build_dir rc_rules
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

# instance names without the escapes of the divider and brackets
proc plain_name {object} { string map {\\ ""} [$object getName] }

# the flops that an output reaches through at most two buffers or inverters, by their D pins
proc data_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D"} {
            lappend found $inst
        } elseif {$depth < 2 && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[data_loads $out [expr {$depth + 1}]] }
        }
    }
    return $found
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# slack by corner, area and paths of a stage, in reports/
proc report_stage {name} {
    global build_dir
    file mkdir $build_dir/reports
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set lines [list \
        [format "setup_wns_ps %.1f" [worst_slack -max]] \
        [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
        [format "hold_wns_ps %.1f" [worst_slack -min]] \
        [format "hold_tns_ps %.1f" [total_negative_slack -min]]]
    if {[info exists ::loaded_corners]} {
        foreach corner $::loaded_corners {
            lappend lines [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
            lappend lines [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
            lappend lines [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
        }
    }
    lappend lines [format "utilization_pct %.1f" [expr {100 * $cell_area / (double([$core dx]) * [$core dy])}]]
    lappend lines [format "instances %d" [llength [$block getInsts]]]
    set handle [open $build_dir/reports/$name.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]

    report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/${name}_setup_ends.txt
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $build_dir/reports/${name}_setup.txt
    report_checks -path_delay min -group_path_count 3 > $build_dir/reports/${name}_hold.txt
    set scan_enable [get_ports $::scan_enable_port]
    unset_case_analysis $scan_enable
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${name}_electrical.txt
    set_case_analysis 0 $scan_enable
}

# Electrical repair with the scan enable free. Held by case analysis, its nets get no slew from this
# timer, while sign-off's timer computes one, so a weak driver on a long scan enable branch passed here
# and failed sign-off's slew limit.
proc repair_electrical {} {
    set scan_enable [get_ports $::scan_enable_port]
    unset_case_analysis $scan_enable
    repair_design -case_ports -max_utilization $::repair_max_utilization
    set_case_analysis 0 $scan_enable
}

# markers left by the router and antenna violations, added to a stage's report
proc report_routing {name antennas} {
    global build_dir
    set violations [router_violations $build_dir/reports/${name}_drc.rpt [detailed_route_num_drvs]]
    # signal nets with two or more pins and no wire
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    set handle [open $build_dir/reports/$name.txt a]
    puts $handle "router_violations $violations"
    puts $handle "antenna_violations $antennas"
    puts $handle "unrouted_nets $unrouted"
    close $handle
    puts "router_violations $violations"
    puts "antenna_violations $antennas"
    puts "unrouted_nets $unrouted"
}

# The router leaves its report empty after a clean route, so an empty report is taken only when the
# router's own count is zero. A missing report, a line of it that does not parse, or a marker count
# that disagrees with the router's stops the stage.
proc router_violations {report count} {
    if {![file exists $report]} { error "no router report $report" }
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set types 0
    set sources 0
    set boxes 0
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*violation type: \S} $line]} {
            incr types
        } elseif {[regexp {^\s*srcs:} $line]} {
            incr sources
        } elseif {[regexp {^\s*bbox = \(\s*[-\d.]+,\s*[-\d.]+\s*\) - \(\s*[-\d.]+,\s*[-\d.]+\s*\) on Layer \S+$} $line]} {
            incr boxes
        } else {
            error "router report $report: line not understood: $line"
        }
    }
    if {$types != $sources || $types != $boxes} {
        error "router report $report: $types markers, $sources source lines and $boxes boxes"
    }
    if {($count == 0) != ($types == 0) || $types > $count} {
        error "router report $report lists $types markers, the router counted $count"
    }
    return $count
}
