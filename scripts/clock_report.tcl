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

# The report is written only once every clock has a tree and every section a figure, so that a
# report left by a failed run can't stand in for a complete one.
file delete $build_dir/reports/${stage}_clocks.txt
if {[llength $loaded_corners] == 0} { error "no analysis corner loaded" }
set lines {}
foreach clock [list $core_clock $ring_clock] {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "no clock port $clock" }
    set buffers [tree_cells [$port getNet]]
    if {$buffers == 0} { error "clock $clock has no tree at $stage" }
    lappend lines "clock $clock, $buffers tree buffers and inverters"
    foreach corner $loaded_corners {
        lappend lines "\n$clock at the $corner corner"
        foreach command [list \
            [list report_clock_latency -clock $clock -corner $corner -digits 1] \
            [list report_clock_skew -setup -clock $clock -corner $corner -digits 1] \
            [list report_clock_skew -hold -clock $clock -corner $corner -digits 1]] {
            with_output_to_variable text $command
            if {![regexp -line {^\s*-?\d+(\.\d+)?\s+((setup|hold) )?skew\s*$} $text]} {
                error "no skew figure from [lrange $command 0 1] for $clock at the $corner corner"
            }
            lappend lines $text
        }
    }
    lappend lines ""
}
set handle [open $build_dir/reports/${stage}_clocks.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
