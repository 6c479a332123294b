# rxbf_cluster, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# Configuration clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Both clocks
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is low in functional operation. The shift mode times the
# chains and the clock-gate test enables with it high.
set_case_analysis 0 [get_ports scan_en]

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
set_load 5 [get_ports {smp_ready cfg_ack cfg_rdata[*] cfg_error scan_out[*]}]
set_load 10 [get_ports {beam_valid beam_data[*]}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Sample ingest, north edge
set_input_delay {*}$core_outside -max 450 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# Beam output, south edge
set_input_delay {*}$core_outside -max 600 [get_ports beam_ready]
set_input_delay {*}$core_outside -min 0 [get_ports beam_ready]
set_output_delay {*}$core_outside -max 600 [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {beam_valid beam_data[*]}]

# Register port, east edge
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_error}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Core reset
set_input_delay {*}$core_outside -max 450 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Scan ports. Chains 0 to 7 hold core registers and chain 8 the
# configuration registers, so each pair takes the clock of its chain.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 450 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 450 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# Crossings from cfg_clk to clk
# The request level enters the first stage of its two-flop synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_cells u_reg_core.u_request_sync.meta*]
# The synchronizer's first stage has no hold relation to cfg_clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_cells u_reg_core.u_request_sync.meta*]

# The held request fields are loaded only while the synchronized request is
# high, at least two clk edges after they settled on cfg_clk.
set held_fields [get_cells {u_reg_core.held_write* u_reg_core.held_addr* u_reg_core.held_wdata*}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to $held_fields
# The fields are stable on every clk edge that loads them, so no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to $held_fields

# cfg_rst_n enters the reset synchronizer of the core-side handshake. The
# bound is the port's own 4 ns budget plus one clk period inside.
set_max_delay 5111 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells u_reg_core.u_port_reset.meta*]
# The reset synchronizer's first stage has no hold relation to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells u_reg_core.u_port_reset.meta*]

# Crossings from clk to cfg_clk
# The acknowledge level enters the first stage of its two-flop synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_reg_port.u_ack_sync.meta*]
# The synchronizer's first stage has no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_reg_port.u_ack_sync.meta*]

# Read data and error are held on clk while the acknowledge is high, and are
# loaded only once the synchronized acknowledge has arrived.
set held_results [get_cells {u_reg_port.cfg_rdata* u_reg_port.cfg_error*}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $held_results
# Data and error are stable on every cfg_clk edge that loads them, so no hold check.
set_false_path -hold -from [get_clocks clk] -to $held_results
