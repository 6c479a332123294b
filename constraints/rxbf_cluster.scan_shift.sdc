# rxbf_cluster, scan shift mode (ps, fF)

# Both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# Every port gets 3 ns of the 10 ns shift period on each side, on the clock
# of the registers behind it. Chain 8 and the register port are on cfg_clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_error scan_out[8]}]
set core_inputs [get_ports {rst_n smp_valid smp_first smp_data[*] beam_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {smp_ready beam_valid beam_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Crossings between the clocks
# The functional crossings remain in the netlist during shift, and the two
# clocks keep no phase relation there either. Each keeps the bound of one clk
# period that it has in functional mode, here the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_cells u_reg_core.u_request_sync.meta*]
# The synchronizer's first stage has no hold relation to cfg_clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_cells u_reg_core.u_request_sync.meta*]

# The held request fields load only on the synchronized request.
set held_fields [get_cells {u_reg_core.held_write* u_reg_core.held_addr* u_reg_core.held_wdata*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $held_fields
# The fields are stable on every clk edge that loads them, so no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to $held_fields

# cfg_rst_n into the reset synchronizer: the port's 3 ns, then one period.
set_max_delay 13000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells u_reg_core.u_port_reset.meta*]
# The reset synchronizer's first stage has no hold relation to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells u_reg_core.u_port_reset.meta*]

# The acknowledge level enters its synchronizer on cfg_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_reg_port.u_ack_sync.meta*]
# The synchronizer's first stage has no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_reg_port.u_ack_sync.meta*]

# Read data and error load only on the synchronized acknowledge.
set held_results [get_cells {u_reg_port.cfg_rdata* u_reg_port.cfg_error*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $held_results
# Data and error are stable on every cfg_clk edge that loads them, so no hold check.
set_false_path -hold -from [get_clocks clk] -to $held_results
