source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# low-threshold clock buffers and large clusters keep the insertion delay near 400 ps, where the 5% derate on the
# clock paths still leaves the link ports a workable hold and setup window
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40

# lite_clk's tree is balanced against clk's at the registers, which the partitions' insertion delay makes late
set balance_clocks {clk lite_clk}
set balance_delay_cell HB4xp67_ASAP7_75t_L
set balance_tolerance 10.0
set balance_limit 1200.0

source flow/common/cts.tcl
