source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
read_db build/$design/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and M5/M6 straps in the top's own regions, M7 over everything, and the M8/M9 mesh whose M9 straps take the bumps
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 and M9 carry only the supplies, at the layers' widest strap (2.0 um) every 12.5 um a rail, with the rails
# interleaved 6.25 um apart so that a bump pad over one rail's strap reaches no strap of the other rail
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the cut spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains Core -macro -cells {kfd_screen kfd_refine}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# staging memories: their M4 supply bars meet the M5 straps
define_pdn_grid -name memories -voltage_domains Core -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db build/$design/3_pdn.odb
