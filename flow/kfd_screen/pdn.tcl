source flow/common/platform.tcl
source flow/kfd_screen/setup.tcl
source flow/common/open.tcl
read_db build/$design/2_floorplan.odb

source flow/common/pdn_partition.tcl

write_db build/$design/3_pdn.odb
