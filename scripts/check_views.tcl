source flow/settings.tcl
source $platform_dir/views.tcl
set views_dir $::env(VIEWS_DIR)
set ports_file $::env(VIEW_PORTS)

set failures 0
proc check {ok message} {
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

# a view that is missing or empty stops the check at once
proc view_file {name} {
    set path $::views_dir/$name
    if {![file exists $path] || [file size $path] == 0} { error "FAIL no view $path, or an empty one" }
    return $path
}

# a reader's error is reported as the check's own failure
proc read_view {command args} {
    if {[catch {$command {*}$args} message]} { error "FAIL $command [lindex $args end]: $message" }
}

# the timer gives a slack of about 1e30 when no path was timed
proc timed {slack} { expr {[string is double -strict $slack] && abs($slack) < 1e6} }

switch $::env(VIEW_CHECK) {
    netlist {
        # the netlist with its parasitics and one mode's constraints, timed flat at SS
        set mode $::env(VIEW_MODE)
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
        foreach lib [concat $libs_SS $macro_libs] { read_liberty $lib }
        read_view read_verilog [view_file $design_name.v]
        read_view link_design $top_module
        set block [ord::get_db_block]
        set masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
        check [expr {[llength [$block getInsts]] > 0}] "[llength [$block getInsts]] instances of [llength $masters] masters in $top_module"
        set withdrawn [lsearch -all -inline -regexp $masters [join $withdrawn_macros |]]
        check [expr {[llength $withdrawn] == 0}] "no withdrawn macro in the netlist, found ($withdrawn)"

        # a driver without parasitics is taken only where its net has no load, as on an unused adder carry
        read_view read_spef [view_file $design_name.spef]
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set lines [split [string trim $annotation] \n]
        set partial [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
        if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated] || $partial < 0} {
            error "FAIL parasitic annotation report not understood: [lindex $lines 0]"
        }
        regexp {(\d+)} [lindex $lines $partial] -> partially
        set drivers [lrange $lines 1 $partial-1]
        set loaded {}
        foreach pin $drivers {
            set iterm NULL
            if {[regexp {^\s*(.*[^\\])/([^/]+)$} $pin -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL"} { set iterm [$inst findITerm $pin_name] }
            }
            if {$iterm eq "NULL"} {
                lappend loaded [string trim $pin]
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loaded [string trim $pin] }
        }
        check [expr {[llength $drivers] == $unannotated && [llength $loaded] == 0 && $partially == 0}] \
            "SPEF annotates every loaded net: $unannotated drivers without parasitics, [llength $loaded] of them loaded [lrange $loaded 0 2], $partially in part"

        read_view read_sdc [view_file ${design_name}_$mode.sdc]
        set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
        check [expr {$clocks eq [lsort [list $core_clock $ring_clock]]}] "$mode clocks $clocks"
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        check [timed $setup] [format "%s setup paths timed, worst slack %.1f" $mode $setup]
        check [timed $hold] [format "%s hold paths timed, worst slack %.1f" $mode $hold]

        # ports of the netlist, which the abstract and each Liberty must match
        if {$ports_file ne ""} {
            set handle [open $ports_file w]
            foreach bterm [$block getBTerms] {
                if {[$bterm getSigType] in {POWER GROUND}} continue
                puts $handle "[$bterm getName] [string tolower [$bterm getIoType]]"
            }
            close $handle
        }
    }
    block {
        # the abstract and one corner's Liberty, as an integrator links the block into a level above it
        set corner $::env(VIEW_CORNER)
        set handle [open $ports_file]
        set expected {}
        foreach line [split [read $handle] \n] {
            if {[llength $line] == 2} { dict set expected {*}$line }
        }
        close $handle
        check [expr {[dict size $expected] > 0}] "[dict size $expected] ports in the netlist"

        read_lef $tech_lef
        read_view read_lef [view_file $design_name.lef]
        set master [[ord::get_db] findMaster $top_module]
        if {$master eq "NULL"} { error "FAIL no macro $top_module in [view_file $design_name.lef]" }
        check [expr {[$master getType] eq "BLOCK"}] "$top_module in the LEF is of class [$master getType]"
        set lef_ports {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
        }
        check [expr {[lsort -stride 2 $lef_ports] eq [lsort -stride 2 $expected]}] \
            "[dict size $lef_ports] LEF pins with the names and directions of the netlist ports"

        set library_name ${design_name}_$corner
        read_view read_liberty [view_file $library_name.lib]
        set cell [get_lib_cells -quiet $library_name/$top_module]
        if {$cell eq ""} { error "FAIL no cell $top_module in library $library_name" }
        set lib_ports {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set direction [get_property $port direction]
            if {$direction in {power ground}} continue
            if {[$port is_bus]} {
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    set bit [$bits next]
                    dict set lib_ports [get_name $bit] [get_property $bit direction]
                }
                $bits finish
            } else {
                dict set lib_ports [get_name $port] $direction
            }
        }
        $ports finish
        check [expr {[lsort -stride 2 $lib_ports] eq [lsort -stride 2 $expected]}] \
            "[dict size $lib_ports] $corner Liberty pins with the names and directions of the netlist ports"

        # every port of the pin order file, once
        set listed {}
        set handle [open [view_file $design_name.pins]]
        foreach line [split [read $handle] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#" || [llength $line] == 2} continue
            lappend listed $line
        }
        close $handle
        check [expr {[lsort $listed] eq [lsort [dict keys $expected]]}] "the pin order file lists each of the [llength $listed] ports once"

        # a wrapper that instantiates the block, linked against the abstract and the Liberty
        set buses {}
        foreach {name direction} $expected {
            if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
                set base $name
                set bit -1
            }
            if {![dict exists $buses $base] || [lindex [dict get $buses $base] 1] < $bit} {
                dict set buses $base [list $direction $bit]
            }
        }
        set wrapper $::env(VIEW_WRAPPER)
        set handle [open $wrapper w]
        puts $handle "module ${design_name}_view_check ([join [dict keys $buses] {, }]);"
        dict for {base entry} $buses {
            lassign $entry direction top_bit
            puts $handle "  $direction [expr {$top_bit >= 0 ? "\[$top_bit:0\] " : ""}]$base;"
        }
        puts $handle "  $top_module u_block ([join [lmap base [dict keys $buses] { string cat .$base ($base) }] {, }]);"
        puts $handle "endmodule"
        close $handle
        read_view read_verilog $wrapper
        read_view link_design ${design_name}_view_check
        set inst [[ord::get_db_block] findInst u_block]
        check [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq $top_module}] "the wrapper links u_block to $top_module"
        set connected [llength [lsearch -all -not [lmap iterm [$inst getITerms] { $iterm getNet }] NULL]]
        check [expr {$connected == [dict size $expected]}] "$connected of [dict size $expected] block pins connected in the wrapper"

        # the clocks of the functional constraints and a budget of zero at every other port
        set handle [open [view_file ${design_name}_func.sdc]]
        foreach line [split [read $handle] \n] {
            if {[string match "create_clock *" $line]} { eval $line }
        }
        close $handle
        set_input_delay 0 -clock $core_clock [all_inputs -no_clocks]
        set_output_delay 0 -clock $core_clock [all_outputs]
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        check [timed $setup] [format "%s model times setup arcs with zero port budgets, worst slack %.1f" $corner $setup]
        check [timed $hold] [format "%s model times hold arcs with zero port budgets, worst slack %.1f" $corner $hold]
    }
    default {
        error "unknown view check $::env(VIEW_CHECK)"
    }
}

puts "check_views: $::env(VIEW_CHECK) $failures failed"
if {$failures} { exit 1 }
