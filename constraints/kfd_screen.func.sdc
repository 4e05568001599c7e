set period 943
set link_delay [expr {0.75 * $period}]

# Inputs keep 30% of the period inside the block and outputs 25%. Flat timing over both levels left setup to
# spare on every link, and the input registers need the difference for their hold delay cells.
set link_input_delay [expr {0.70 * $period}]
set scan_delay [expr {0.5 * $period}]

# The hold margin of a link is shared between its ends: an output holds its data for at least link_hold after the
# mean clock arrival, and an input counts on that. With zero at both ends, each end took the other's derate too.
set link_hold 20

# The survivor link's outputs hold their data longer and its inputs count on that, since the outputs had hold to
# spare at the fast corner and the inputs, at the far side of kfd_refine's port registers, had none.
set surv_hold 40

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the derate
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {rst_n scan_en scan_in* tile_* hit_* surv_* cfg_*}]
# the timing views are written without a driving cell on the clock, because write_timing_model would count it into every arc
if {![info exists ::kfd_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tile link
set tile_inputs [get_ports {tile_valid tile_data* tile_kind* tile_lane*}]
set_input_delay {*}$outside -max $link_input_delay $tile_inputs
set_input_delay {*}$outside -min $link_hold $tile_inputs
set_output_delay {*}$outside -max $link_delay [get_ports tile_ready*]
set_output_delay {*}$outside -min [expr {-$link_hold}] [get_ports tile_ready*]

# hit link
set hit_outputs [get_ports {hit_valid hit_data*}]
set_output_delay {*}$outside -max $link_delay $hit_outputs
set_output_delay {*}$outside -min [expr {-$link_hold}] $hit_outputs
set_input_delay {*}$outside -max $link_input_delay [get_ports hit_ready]
set_input_delay {*}$outside -min $link_hold [get_ports hit_ready]

# survivor link
set surv_outputs [get_ports {surv_valid surv_data* surv_kind*}]
set_output_delay {*}$outside -max $link_delay $surv_outputs
set_output_delay {*}$outside -min [expr {-$surv_hold}] $surv_outputs
set_input_delay {*}$outside -max $link_input_delay [get_ports surv_ready]
set_input_delay {*}$outside -min $link_hold [get_ports surv_ready]

# configuration bus
set cfg_inputs [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$outside -max $link_input_delay $cfg_inputs
set_input_delay {*}$outside -min $link_hold $cfg_inputs

# reset and idle
set_input_delay {*}$outside -max $link_input_delay [get_ports rst_n]
set_input_delay {*}$outside -min $link_hold [get_ports rst_n]
set_output_delay {*}$outside -max $link_delay [get_ports idle]
set_output_delay {*}$outside -min [expr {-$link_hold}] [get_ports idle]

# scan chains, whose ends lie anywhere in the block, with half the period outside
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The scan enable changes only between the shift and capture phases, with cycles to spare, so its tree to thousands
# of pins gets the whole period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
