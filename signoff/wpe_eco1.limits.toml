kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram7_128x64 = 1.8
fakeram_32x46 = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["*"]
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["gyro_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_lanes"
min = 8
max = 40

[[goal]]
figure = "block_interval_excess"
value = "bench_block_cycles - bench_block_cycles_spec"
max = 0

[[goal]]
figure = "bench_frame_cycles"
max = 50000

# outline at RTL freeze: 63% utilization of the frozen netlist's cells and macros, 1.5 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 51300
