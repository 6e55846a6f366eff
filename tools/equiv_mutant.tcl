source flow/settings.tcl
source $platform_dir/views.tcl
set work_dir $::env(EQUIV_WORK)
set proof_top $::env(PROOF_TOP)
set_thread_count $threads
read_liberty {*}$libs_SS {*}$macro_libs

# the mutated copy, synthesized with every register kept as written, as the flow does
if {$::env(EQUIV_STEP) eq "mutant"} {
    set_dont_use $dont_use
    set_register_policy keep
    set_keep_registers
    set_design_rules -same_polarity -keep_macros
    set_flatten_separator /
    read_rtl -top $proof_top {*}$::env(MUTANT_FILES)
    link_design $proof_top
    synthesize -stages $work_dir/stages
    write_netlist -flat -paths $work_dir/inputs/mutant.v
    exit
}

# reference from the RTL as it stands
read_rtl -top $proof_top {*}$::env(PROOF_FILES)
write_reference -findings $work_dir/inputs/findings.txt $work_dir/inputs/rtl.v

# job file, with the build folder resolved because the checker refuses a path through a link
set resolved [list $build_dir/ $::env(EQUIV_BUILD)/]
set libraries [lmap lib [concat $libs_SS $macro_libs] { format '%s' [string map $resolved $lib] }]
set handle [open tools/equiv_mutant_job.yaml]
set job [read $handle]
close $handle
set job [string map [list \
    @TOP@ $proof_top \
    @LIBERTY@ [join $libraries ", "] \
    @CLOCKS@ $::env(PROOF_CLOCK) \
    @CONSTANTS@ $::env(PROOF_CONSTANTS) \
    @RESET@ $::env(PROOF_RESET) \
    @HINTS@ $work_dir/stages \
    @THREADS@ $threads \
    @BUDGET@ $::env(EQUIV_BUDGET_S)] $job]
set handle [open $work_dir/job.yaml w]
puts -nonewline $handle $job
close $handle
