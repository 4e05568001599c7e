# Settings of the ECO stage for this level, read after setup.tcl; only the ECO stage's stamp holds this file, so a
# change here runs no earlier stage again.

# The ECO stage's repair is off at the top for now. Its first run on the SPEF-backed partition views (r19) is read
# straight from its routed database, so that its sign-off and the flat timing come within the round; the
# partitions' own ECO stages are not settled yet (kfd_refine's is off), and a top ECO route that diverged would
# leave neither. Turn it on again once both partitions pass.
set eco_repair 0
