# rxbf_tile, scan shift mode (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Shift on the scan flops
# scan_en is held at 1 on the scan flops' SE pins, not on the port. OpenSTA
# passes no rising edge through an ICG whose SE is a constant 1, which would
# leave every register behind a clock gate out of the shift timing, so the
# gates' SE pins stay free and are timed as the port's fanout.
set shift_enables {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend shift_enables $pin
  }
}
if {[llength $shift_enables] > 0} {
  set_case_analysis 1 $shift_enables
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary drivers and loads
# The timing views are written without a driving cell, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::rxbf_timing_view] || !$::rxbf_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Every port gets 3 ns of the 10 ns shift period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n ring_in[*] ctl_stall ctl_start wr_en wr_target wr_addr[*] wr_lane[*] wr_data[*] scan_en scan_in[*]}]
set outputs [get_ports {ring_out[*] ring_inject scan_out[*]}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
