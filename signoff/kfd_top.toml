include = ["signoff/kfd_top.limits.toml", "signoff/kfd_top.common.toml"]
design = "design.json"
related_clocks = [["clk", "lite_clk"]]

# the assembled top holds about 240,000 cells and 50 macros, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/kfd_top/1_synth.v"
odb = "build/kfd_top/6_final.odb"
gds = "build/kfd_top/6_final.gds"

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
