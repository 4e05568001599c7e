include = "signoff/kfd_top.limits.toml"
design = "designs/kfd_top_eco.json"
related_clocks = [["clk", "lite_clk"]]

# the assembled top holds about 240,000 cells and 50 macros, so every tool gets three times its time-out
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/kfd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kfd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
