source flow/common/platform.tcl
source flow/kfd_screen/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# low-threshold clock buffers and large clusters keep the insertion delay near 350 ps, where the 5% derate on the
# clock paths still leaves the link ports a workable hold and setup window
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40

# A buffer at least every 40 um along the tree's branches. Without one, a leaf buffer's input wire ran 90 um from its
# parent in kfd_screen, and the registers on that leaf were clocked 114 ps after their neighbours at FF.
set cts_buffer_distance 40

# clock gates copied for groups of at most 16 registers within 20 um, each copy sized so that its clock slew at SS
# stays near 65 ps
set gate_group_size 16
set gate_group_span 20.0
set gate_masters {4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L}

set balance_clocks {}

# The output registers stay on the tree as built. Taps on higher nets within 40 um won their clock gates almost
# nothing, since each new load slowed the tap net, and single registers on new leaves came out up to 69 ps early,
# past the 47 ps that the port registers may spread.
set port_clock_offset 0

source flow/common/cts.tcl
