include = "signoff/kfd_screen.limits.toml"
design = "designs/kfd_screen.json"

[files]
synth = "build/kfd_screen/1_synth.v"
odb = "build/kfd_screen/6_final.odb"
gds = "build/kfd_screen/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kfd_screen.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kfd_screen.shift.sdc"]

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
