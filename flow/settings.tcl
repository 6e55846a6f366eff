# design
set design_name wpe
set top_module wpe_top
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wpe"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# technology
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set platform_dir $build_dir/platform
set withdrawn_macros {fakeram_256x64}
set design_macros {fakeram7_128x64 fakeram_32x46}
set flavours {L SL}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
set clock_wire_layer M5

# floorplan
set target_utilization 0.63
set aspect_ratio 1.5

# fixed outline and channel 1 width, from the first synthesis at LANES = 8 (15,077 um2 of cells at 63%,
# 58% of them in channel 1), so that later RTL changes do not move the floorplan
set core_width 181.224
set core_height 272.16
set channel_one_width 66.312

set utilization_tolerance 0.03
set pin_file flow/wpe.pins
set channel_one_prefix u_front/
set macro_halo 1.0
set row_halo 1.0
set channel_min_width 14.0
set north_pin_margin 4.0
set revision_pattern u_ring/u_regs/u_revision/*
set west_pin_margin 4.0
set pin_depth 0.4

# two M4 tracks between the macros of a column: each macro's lowest pin (rd_out[0]) lies 0.048 um from
# its edge, and M4 needs 0.072 um beside the wide obstruction of the next macro, so they can neither abut
# nor stand one track apart
set macro_gap 0.096

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 21.6
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# scan
set scan_chains 16
set ring_chain 15
set core_clock core_clk
set ring_clock ring_clk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# synthesis also picks SLVT flops for some short-slack registers, so each flavour has its twins
set scan_pairs {}
foreach flavour $flavours {
    foreach size {1 2 3} {
        lappend scan_pairs DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
        lappend scan_pairs DFFLQNx${size}_ASAP7_75t_$flavour SDFLx${size}_ASAP7_75t_$flavour
    }
}
set scan_skip_patterns {*reset_sync/* *reset_core_sync/*}
set sync_first_stage_patterns {*_sync/stage1*}

# placement
set place_density 0.68
set max_fanout 24

# spare cells: a cluster at the centre of every window of at most spare_pitch um a side, laid out in rows
# of spare_row_length um, ring flops where a window holds spare_ring_share of the ring flops
set spare_pitch 30.0
set spare_row_length 3.5
set spare_ring_share 0.1
set spare_flops 2
set spare_cells {
    inv INVx2_ASAP7_75t_L 4 low
    buf BUFx2_ASAP7_75t_L 2 low
    bufx4 BUFx4f_ASAP7_75t_L 1 low
    nand2 NAND2x1_ASAP7_75t_L 2 high
    nor2 NOR2x1_ASAP7_75t_L 2 low
    aoi21 AOI21x1_ASAP7_75t_L 1 high
    oai21 OAI21x1_ASAP7_75t_L 1 low
    aoi22 AOI22x1_ASAP7_75t_L 1 high
    oai22 OAI22x1_ASAP7_75t_L 1 low
    xor2 XOR2x1_ASAP7_75t_L 1 low
    xnor2 XNOR2x1_ASAP7_75t_L 1 high
}

# routing
set routing_adjustment 0.25
set congestion_iterations 100
set fill_cells [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# clock tree
# SLVT tree cells take 45 ps off the insertion delay, and with it the derate's share of every hold check
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 12.0
set clock_max_skew 25
set clock_useful_skew 0
set clock_ndr half

# timing repair
set flow_sdc constraints/wpe_func.sdc
set analysis_corners {slow SS fast FF}
set setup_margin 0
set hold_margin 5
set hold_repair_options {}
# a cell is resized only to twins whose leakage is at most three times its own, which keeps repair from
# trading LVT for SLVT on paths that meet timing
set sizing_leakage_limit 3
set repair_max_utilization 90
