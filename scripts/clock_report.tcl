source flow/common.tcl
set stage $::env(CLOCK_STAGE)

# parasitics from the placement, the global routes or the routed stage's extraction
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "extraction"} { set parasitics $build_dir/$stage.spef }
open_stage $stage -corners -tree -parasitics $parasitics
set block [ord::get_db_block]

# tree cells by clock, counted from the clock ports through buffers, inverters and clock gates
proc tree_cells {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            incr count
        } elseif {![regexp {^ICG} $master]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [tree_cells [$out getNet]] }
        }
    }
    return $count
}

set report [open $build_dir/reports/${stage}_clocks.txt w]
foreach clock [list $core_clock $ring_clock] {
    set buffers [tree_cells [[$block findBTerm $clock] getNet]]
    puts $report "clock $clock, $buffers tree buffers and inverters"
    foreach corner $loaded_corners {
        puts $report "\n$clock at the $corner corner"
        foreach command [list \
            [list report_clock_latency -clock $clock -corner $corner -digits 1] \
            [list report_clock_skew -setup -clock $clock -corner $corner -digits 1] \
            [list report_clock_skew -hold -clock $clock -corner $corner -digits 1]] {
            with_output_to_variable text $command
            puts $report $text
        }
    }
    puts $report ""
}
close $report
puts [read [open $build_dir/reports/${stage}_clocks.txt]]
