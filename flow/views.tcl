source flow/common.tcl
set views_dir $build_dir/views
file mkdir $views_dir
set spef $views_dir/$design_name.spef
set stage $::env(VIEW_STAGE)

switch $::env(VIEW) {
    layout {
        # abstract, and the netlist without physical-only cells
        open_stage $stage -no_sdc
        write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
        write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$design_name.v
    }
    sdc {
        # constraints of one mode as the routed tree resolves them, port budgets included
        set mode $::env(VIEW_MODE)
        read_libraries
        read_db $build_dir/$stage.odb
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc constraints/wpe_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc $views_dir/${design_name}_$mode.sdc
    }
    liberty {
        # one corner in a session of its own, because with several loaded the fast model takes the slow
        # clock-to-output; the driving cells are left out, since they name the slow library and would add
        # the input driver to every arc of the model
        set corner $::env(VIEW_CORNER)
        foreach lib [concat [set libs_$corner] $macro_libs] { read_liberty $lib }
        read_db $build_dir/$stage.odb
        read_spef $spef
        set input [open $views_dir/${design_name}_func.sdc]
        set output [open $build_dir/model_$corner.sdc w]
        while {[gets $input line] >= 0} {
            if {![string match "set_driving_cell *" $line]} { puts $output $line }
        }
        close $input
        close $output
        read_sdc $build_dir/model_$corner.sdc
        write_timing_model -library_name ${design_name}_$corner -cell_name $top_module $views_dir/${design_name}_$corner.lib
    }
}
