set design kfd_top
set clock_period 943
set threads 12
set blackbox_modules {kfd_screen kfd_refine}
set keep_modules {kfd_det_port}

# views of the placed partitions
set block_lefs {build/kfd_screen/kfd_screen.lef build/kfd_refine/kfd_refine.lef}
set block_libs(ss) {build/kfd_screen/kfd_screen.ss.lib build/kfd_refine/kfd_refine.ss.lib}
set block_libs(ff) {build/kfd_screen/kfd_screen.ff.lib build/kfd_refine/kfd_refine.ff.lib}

# floorplan targets
set channel 11.5
set core_margin 1.08
set south_strip 42.0
set keep_out 40.0
set top_layer M7

# scan; the reset synchronizers stay plain flops
set scan_chains 4
set scan_exclude {u_core_reset.* u_lite_reset.* u_noc_reset.*}

# timing repair after the clock tree, with room for the flat timing of the levels together
set hold_margin 10

# nets that reach both sides of the refinement engine cross above it
set split_around {u_refine}
set split_buffer BUFx6f_ASAP7_75t_R

# Setup repair keeps every buffer, since removing the ones at the corners of u_refine put wires straight across it.
set setup_repair_options {-skip_buffer_removal}

# Design repair aims 15% under the slew limit, because the routed link wires came out slower than their estimate.
set repair_design_options {-slew_margin 15}
set routed_slew_margin 15

# routing
set route_adjustments {M2-M7 0.25}

# The global router gives its top layer no capacity over a hardened block, which left M7 unused over the partitions
# and every wire over them on the blocked layers below. One layer more, with all of its capacity removed, opens M7
# there and puts no wire on M8. Detailed routing stops at M7. It is set here, so that the ECO stages' incremental
# global routes have it too. It was set in the global route stage alone up to r27, whose hold round route kept about
# 1,900 violations in the channels beside u_refine.
set grt_cover_layer M8
