include = "signoff/kfd_refine.limits.toml"
design = "designs/kfd_refine.json"

[files]
synth = "build/kfd_refine/1_synth.v"
odb = "build/kfd_refine/6_final.odb"
gds = "build/kfd_refine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kfd_refine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kfd_refine.shift.sdc"]

# scan chains take half the period outside, since at the top they join other chains and pins
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# link ports against the mean clock arrival: 70% of the period outside the inputs and 75% outside the outputs, and
# 20 ps of the link's hold margin at each end (an output holds its data that long after the mean, and an input
# counts on it); the survivor inputs count on 40 ps, and the other inputs are held to 20 ps below
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [4.3, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.41, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [2.2, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_pct = [0.21, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "det_ready"
modes = ["func"]
input_pct = [2.2, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "det_ready"
modes = ["shift"]
input_pct = [0.21, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [2.2, 70.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0.21, 70.0]
output_pct = [0.0, 75.0]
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

# The detection record's bits 126 to 124 are zero by its format, so kfd_refine ties those output pins off; the top's
# result port takes them as zero and registers none of them.
[[allow]]
what = "constant_output"
names = ["det_data[124]", "det_data[125]", "det_data[126]"]
reason = "bits 126 to 124 of the detection record are zero by its format"
