# The port registers stay on the tree as built. r25's round moved 62 of 302 onto tree nets nearer the mean on the
# flow's own arrivals, whose mean was 63 ps later than sign-off's, and sign-off then found 112 of 298 over the skew
# limit at SS (2 in r23). Each move also loads its new net, which the flow's estimate leaves out.

# The top's own edits of the hold round, sourced before its hold cells. The top's ECO stage repairs nothing (see
# eco.tcl), and in r20 the routed wires of three survivor links left u_refine's surv3_data inputs with up to 384 ps of
# slew at SS against the 320 ps limit. Design repair runs here on the routed extraction with no margin, so that only
# nets over a limit are buffered.
repair_design -slew_margin 0 -cap_margin 0

# setup by sizing alone, which in r22 left the eviction counters' carry chain 4.0 ps short after the route
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal

# The top's hold cells go in among the result port's packed entry registers, where the routed wires came out shorter
# than estimated: in r22 u_det_port/g_entry[2].entry[14] was mended to 5 ps on the estimate and read -8.4 ps after
# the route. The round therefore aims at 15 ps here.
set hold_round_target 15.0

# Paths into and out of the partitions aim higher, since flat timing of r23 found hold at FF 14 ps short at
# u_screen0's tile link and u_screen1's configuration inputs where the top with the partitions' timing models met it.
set hold_round_pin_target 20.0
