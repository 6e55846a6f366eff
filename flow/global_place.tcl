source flow/common.tcl
open_stage 4_scan

# a first placement by wire length, which the scan chains are ordered by
global_placement -density $place_density
save_stage 5_global
