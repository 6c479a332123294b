# rxbf_tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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

# Port budgets, counted from the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ring pick-off. The previous stop register reaches ring_in over up to one
# tile pitch (about 55 um) of spine wire. We give the top 600 ps for its
# clock-to-output and that wire, and leave the tile 476 ps for the capture
# register beside the pin.
set_input_delay {*}$outside -max 600 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*]}]

# Ring inject. The top needs under 20 um of wire, a fanout of 80 on
# ring_inject, the inject and hold muxes and the stop register setup, about
# 300 ps at SS. We give it 600 ps, which holds the tile registers at the pins.
set_output_delay {*}$outside -max 600 [get_ports {ring_out[*] ring_inject}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*] ring_inject}]

# Control pipeline. ctl_stall and ctl_start come from the stage-1 register
# of the tile row and are registered again at once inside the tile.
set_input_delay {*}$outside -max 600 [get_ports {ctl_stall ctl_start}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_stall ctl_start}]

# Reset. rst_n is the stage-2 register of the tile row and resets every
# control register of the tile directly, so the tile keeps 576 ps for its
# reset tree.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Configuration writes. The shared bus runs down the spine from a top
# register, so the top gets 500 ps. Inside, each data bit fans out to about
# 64 register-file and loop-store flops, and the address decodes the entry
# clock-gate enables, which needs about 350 ps of the 576 ps left.
set_input_delay {*}$outside -max 500 [get_ports {wr_en wr_target wr_addr[*] wr_lane[*] wr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wr_en wr_target wr_addr[*] wr_lane[*] wr_data[*]}]

# Scan, timed at the core clock with the enable left free. scan_en reaches
# every clock-gate test enable and, once chains are stitched, every scan flop,
# so the tile keeps 676 ps for that tree.
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
