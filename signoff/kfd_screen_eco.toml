include = "signoff/kfd_screen.limits.toml"
design = "designs/kfd_screen_eco.json"

# the signed-off netlist with the patched kfd_probe_addr, and the layout that eco/kfd_screen_clamp.tcl made from the
# signed-off database
[files]
synth = "build/kfd_screen_eco/1_synth.v"
odb = "build/kfd_screen_eco/6_final.odb"
gds = "build/kfd_screen_eco/6_final.gds"

[frozen]
start = "build/kfd_screen/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["g_lane*.u_lane/u_probe*_addr/*"]
reason = "the clamp ECO removes the old logic of the four kfd_probe_addr copies, and the spares that it uses keep their places"

[[mode]]
name = "func"
sdc = ["constraints/kfd_screen.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kfd_screen.shift.sdc"]

# scan chains take half the period outside, since at the top they join other chains and pins
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# link ports against the mean clock arrival: 70% of the period outside the inputs and 75% outside the outputs, and
# 20 ps of the link's hold margin at each end (an output holds its data that long after the mean, and an input
# counts on it); the survivor link's outputs hold theirs 40 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [2.2, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.21, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "surv_*"
modes = ["func"]
input_pct = [2.2, 70.0]
output_pct = [-4.2, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after synthesis, and scan_en is low in functional mode"
