# kfd_refine's own edits of the hold round, sourced before its hold cells, on the routed extraction. The ECO stage
# repairs nothing here (see eco.tcl), so slew and setup are repaired in this round: only nets over a limit are
# buffered and only paths within 10 ps of missing setup are repaired, which keeps the round's route small. In r20 57
# scan and logic inputs read over 320 ps of slew at SS, 26 paths from cfg_data_q to a node memory's write data missed
# setup by up to 36.9 ps and 17 det_data outputs by up to 13.2 ps. With no setup margin, the repair left the worst
# path at 0.0 ps on its placement estimate of the changed nets.
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5 -skip_buffer_removal -skip_pin_swap \
  {*}$setup_repair_options
