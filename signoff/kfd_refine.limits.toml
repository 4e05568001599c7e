kind = "block"
kit = "asap7"
cells = 38000               # twice the estimate

[limits]
ir_drop_pct = 1.0          # the 3% per rail less the top's 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]                       # each SRAM's own power, added to its instances
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64 = 3.0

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

# the outline, frozen with the RTL: 110.1 x 280.3 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30843.3
