source flow/common/platform.tcl
source flow/kfd_screen/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 16
set cts_cluster_diameter 40

source flow/common/cts.tcl
