include = "signoff/kfd_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/kfd_top/1_synth.v"
odb = "build/kfd_top/6_final.odb"
gds = "build/kfd_top/6_final.gds"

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

[[macro]]
name = "kfd_screen"
lef = "build/kfd_screen/kfd_screen.lef"
gds = "build/kfd_screen/6_final.gds"
lib = { slow = "build/kfd_screen/kfd_screen.ss.lib", typical = "build/kfd_screen/kfd_screen.tt.lib", fast = "build/kfd_screen/kfd_screen.ff.lib" }

[[macro]]
name = "kfd_refine"
lef = "build/kfd_refine/kfd_refine.lef"
gds = "build/kfd_refine/6_final.gds"
lib = { slow = "build/kfd_refine/kfd_refine.ss.lib", typical = "build/kfd_refine/kfd_refine.tt.lib", fast = "build/kfd_refine/kfd_refine.ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n", "noc_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives every reset directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after synthesis, and scan_en and test_mode are low in functional mode"

# scan chains at the top take a fifth of the period outside, since the partitions' chains take half of theirs
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# the interrupt is a lite_clk output with the AXI4-Lite budget
[[timing.port]]
name = "irq"
output_ns = [0.0, 0.850]

# shift mode keeps the functional port budgets as absolute delays
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
