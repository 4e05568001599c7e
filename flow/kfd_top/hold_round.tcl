# The top's own edits of the hold round, sourced before its hold cells. The top's ECO stage repairs nothing (see
# eco.tcl), and in r20 the routed wires of three survivor links left u_refine's surv3_data inputs with up to 384 ps of
# slew at SS against the 320 ps limit. Design repair runs here on the routed extraction with no margin, so that only
# nets over a limit are buffered and the round's route stays small.
repair_design -slew_margin 0 -cap_margin 0
