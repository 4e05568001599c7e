include = ["signoff/kfd_top.limits.toml", "signoff/kfd_top.common.toml"]
design = "designs/kfd_top_eco.json"
related_clocks = [["clk", "lite_clk"]]

# the assembled top holds about 240,000 cells and 50 macros, so every tool gets three times its time-out
patience = 3

# The frozen top's database, netlist and constraints, with the clamp ECO's kfd_screen: its views, its layout merged
# into the top's GDS again (make eco-top), and its own sign-off run, which the levels check reads.
[files]
synth = "build/kfd_top/1_synth.v"
odb = "build/kfd_top/6_final.odb"
gds = "build/kfd_top_eco/6_final.gds"

[[macro]]
name = "kfd_screen"
lef = "build/kfd_screen_eco/kfd_screen.lef"
gds = "build/kfd_screen_eco/6_final.gds"
lib = { slow = "build/kfd_screen_eco/kfd_screen.ss.lib", typical = "build/kfd_screen_eco/kfd_screen.tt.lib", fast = "build/kfd_screen_eco/kfd_screen.ff.lib" }
report = "build/signoff/kfd_screen_eco/report.json"

[[macro]]
name = "kfd_refine"
lef = "build/kfd_refine/kfd_refine.lef"
gds = "build/kfd_refine/6_final.gds"
lib = { slow = "build/kfd_refine/kfd_refine.ss.lib", typical = "build/kfd_refine/kfd_refine.tt.lib", fast = "build/kfd_refine/kfd_refine.ff.lib" }
