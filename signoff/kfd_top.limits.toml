kind = "block"
kit = "asap7"
cells = 22000               # the top's own logic, twice its estimate

[limits]
ir_drop_pct = 2.0          # the 3% per rail less the partitions' 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                       # each SRAM's own power, added to its instances; the top places only the
                              # staging SRAMs, and each partition's copies count with their own run's power
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# mean core cycles per tile, from the workload run's FIGURE tile_cycles line: at most the larger of 400 and
# 300 per early survivor, 960 for the workload case with its 3.2 early survivors a tile
[[goal]]
figure = "bench_tile_cycles"
max = 960

# the die, frozen with the RTL: 512.406 x 406.620 um, from the partitions at 53% starting utilization,
# channels of at most 12 um and the keep-out strip
[[goal]]
figure = "die_area_um2"
max = 208355
