# Settings of the ECO stage for this level, read after setup.tcl; only the ECO stage's stamp holds this file, so a
# change here runs no earlier stage again.

# The ECO stage's repair is off at the top for now. Its first run on the SPEF-backed partition views (r19) is read
# straight from its routed database, so that its sign-off and the flat timing come within the round; the
# partitions' own ECO stages are not settled yet (kfd_refine's is off), and a top ECO route that diverged would
# leave neither. Turn it on again once both partitions pass.
set eco_repair 0

# The markers that the top's route leaves at the engines' east edges are not routed again. In r22 the ECO stage
# routed those two nets alone again (1,340 s) and the same 3 markers came back, and on the second build 7 of 11
# stayed (2,118 s). The router ends an M6 wire inside an engine's blockage at its edge, in r20 between two of its pins
# 128 nm apart; those pins are the signed-off kfd_screen's.
set eco_reroute_marked 0

# The hold round routes the whole top again, globally and in detail, as the route stage does. In r27 its incremental
# route stopped on a pin without access point (DRT-1231), and both a route of every net from the incremental guides
# and one of the stopped net alone kept about 1,900 violations in the channels beside u_refine, where the route
# stage's own had come down to 3.
set eco_route_all 1
