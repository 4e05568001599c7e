set period 10000
set link_delay [expr {0.75 * $period}]

# Inputs keep 30% of the period inside the block and outputs 25%. Flat timing over both levels left setup to
# spare on every link, and the input registers need the difference for their hold delay cells.
set link_input_delay [expr {0.70 * $period}]
set scan_delay [expr {0.5 * $period}]

# each end of a link keeps half of its hold margin, as in the functional mode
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

# scan enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {rst_n scan_en scan_in* surv* det_* cfg_*}]
# the timing views are written without a driving cell on the clock, because write_timing_model would count it into every arc
if {![info exists ::kfd_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# survivor links from the four screening engines
set surv_inputs [get_ports {surv*_valid surv*_data* surv*_kind*}]
set_input_delay {*}$outside -max $link_input_delay $surv_inputs
set_input_delay {*}$outside -min $surv_hold $surv_inputs
set_output_delay {*}$outside -max $link_delay [get_ports surv*_ready]
set_output_delay {*}$outside -min [expr {-$link_hold}] [get_ports surv*_ready]

# detection records
set det_outputs [get_ports {det_valid det_data*}]
set_output_delay {*}$outside -max $link_delay $det_outputs
set_output_delay {*}$outside -min [expr {-$link_hold}] $det_outputs
set_input_delay {*}$outside -max $link_input_delay [get_ports det_ready]
set_input_delay {*}$outside -min $link_hold [get_ports det_ready]

# configuration bus
set cfg_inputs [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$outside -max $link_input_delay $cfg_inputs
set_input_delay {*}$outside -min $link_hold $cfg_inputs

# reset and status
set_input_delay {*}$outside -max $link_input_delay [get_ports rst_n]
set_input_delay {*}$outside -min $link_hold [get_ports rst_n]
set_output_delay {*}$outside -max $link_delay [get_ports {idle merge_drop}]
set_output_delay {*}$outside -min [expr {-$link_hold}] [get_ports {idle merge_drop}]

# scan chains, whose ends lie anywhere in the block, with half the period outside
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The scan enable changes only between the shift and capture phases, with cycles to spare, so its tree to thousands
# of pins gets the whole period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
