source flow/settings.tcl
source $platform_dir/views.tcl
set work_dir $::env(EQUIV_WORK)
file mkdir $work_dir/inputs

# reference, without the scan outputs that the layout rewires
read_liberty {*}$libs_SS {*}$macro_libs
read_rtl -top $top_module {*}$::env(RTL_FILES)
remove_ports $scan_out_port
write_reference -findings $work_dir/inputs/findings.txt $work_dir/inputs/ref.v

# job file, with the build folder resolved because the checker refuses a path through a link
set resolved [list $build_dir/ $::env(EQUIV_BUILD)/]
set libraries [lmap lib [concat $libs_SS $macro_libs] { format '%s' [string map $resolved $lib] }]
set handle [open tools/equiv_job.yaml]
set job [read $handle]
close $handle
set job [string map [list \
    @NETLIST@ $::env(EQUIV_NETLIST) \
    @LIBERTY@ [join $libraries ", "] \
    @HINTS@ [string map $resolved $::env(EQUIV_HINTS)] \
    @THREADS@ $threads \
    @BUDGET@ $::env(EQUIV_BUDGET_S)] $job]
set handle [open $work_dir/job.yaml w]
puts -nonewline $handle $job
close $handle
