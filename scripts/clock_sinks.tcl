source flow/common.tcl
set stage $::env(CLOCK_STAGE)

set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "extraction"} { set parasitics $build_dir/$stage.spef }
open_stage $stage -corners -tree -parasitics $parasitics
set block [ord::get_db_block]

# latest rising arrival (slow corner) and earliest (fast corner) at every flop, clock gate and macro clock pin
set listing [open $build_dir/reports/${stage}_sinks.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
        set kind flop
        set pin CLK
    } elseif {[regexp {^ICG} $master]} {
        set kind gate
        set pin CLK
    } elseif {[$inst isBlock]} {
        set kind macro
        set pin clk
    } else {
        continue
    }
    set clock_pin [get_pins "[plain_name $inst]/$pin"]
    puts $listing [format "%s %.1f %.1f %s" $kind [get_property $clock_pin arrival_max_rise] \
        [get_property $clock_pin arrival_min_rise] [get_full_name $clock_pin]]
}
close $listing
