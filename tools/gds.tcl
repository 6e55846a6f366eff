source flow/settings.tcl
source $platform_dir/views.tcl
set stage $::env(GDS_STAGE)

# the router streams the layout itself, with the kit's layer map and cell layouts; the macros have no
# layout in the kit and stay empty cells
read_db $build_dir/$stage.odb
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fakeram.*} $build_dir/$stage.gds
