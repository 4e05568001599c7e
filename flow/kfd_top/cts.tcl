source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 16
set cts_cluster_diameter 40
set partition_clock_buffer BUFx16f_ASAP7_75t_R

# the partitions' clock root stands in the centre column, between the top region and u_refine
proc partition_clock_root {} {
  set box [[[ord::get_db_block] findInst u_refine] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 4.0]}]]
}

source flow/common/cts.tcl
