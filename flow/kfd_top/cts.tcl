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
set partition_clock_buffer BUFx16f_ASAP7_75t_R

# the partitions' clock root stands in the centre column, between the top region and u_refine
proc partition_clock_root {} {
  set box [[[ord::get_db_block] findInst u_refine] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 4.0]}]]
}

source flow/common/cts.tcl
