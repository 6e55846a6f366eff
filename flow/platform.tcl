source flow/settings.tcl

# every macro of the kit, by its LEF
set macros {}
foreach lef [lsort [glob $kit_dir/lef/*.lef]] {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    foreach {-> name} [regexp -all -inline -line {^MACRO\s+(\S+)\s*\n(?:.*\n){0,20}?\s*CLASS\s+BLOCK} $text] {
        lappend macros $name
    }
}
set kept {}
foreach name $macros {
    if {$name ni $withdrawn_macros} { lappend kept $name }
}
foreach name $withdrawn_macros {
    if {$name ni $macros} { error "withdrawn macro $name is not in the kit, so the list is out of date" }
}
foreach name $design_macros {
    if {$name ni $kept} { error "macro $name is not available" }
}

# run-time copy without the withdrawn views
proc withdrawn {path} {
    set base [file tail $path]
    foreach name $::withdrawn_macros {
        if {[string match "${name}.*" $base] || [string match "${name}_*" $base]} { return 1 }
    }
    return 0
}
proc copy_tree {from to} {
    file mkdir $to
    foreach path [glob -nocomplain -directory $from *] {
        if {[withdrawn $path]} continue
        if {[file isdirectory $path]} {
            copy_tree $path $to/[file tail $path]
        } else {
            file copy -force $path $to/[file tail $path]
        }
    }
}
file delete -force $platform_dir
copy_tree $kit_dir $platform_dir

set left [exec find $platform_dir -name "*[lindex $withdrawn_macros 0]*"]
if {$left ne ""} { error "withdrawn views left in the copy: $left" }

set handle [open $platform_dir/macros.txt w]
puts $handle [join $kept \n]
close $handle

# views for the flow, slow corner first
proc liberty {flavour corner} {
    set found {}
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set files [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} { error "no single $family $flavour $corner library" }
        lappend found [lindex $files 0]
    }
    return $found
}
set handle [open $platform_dir/views.tcl w]
puts $handle "set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef"
puts $handle "set cell_lefs [list [lmap flavour $flavours { set _ $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]]"
puts $handle "set macro_lefs [list [lmap name $design_macros { set _ $platform_dir/lef/$name.lef }]]"
puts $handle "set macro_libs [list [lmap name $design_macros { set _ $platform_dir/lib/NLDM/$name.lib }]]"
foreach corner {SS TT FF} {
    set libs {}
    foreach flavour $flavours { lappend libs {*}[liberty $flavour $corner] }
    puts $handle "set libs_$corner [list $libs]"
}
puts $handle "set rc_rules $platform_dir/rcx_patterns.rules"
puts $handle "set cell_gds [list [lmap flavour $flavours { set _ $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]]"
close $handle
puts "platform: [llength $kept] macros kept, withdrawn: $withdrawn_macros"
