# Global route of the cluster and repair on its parasitics. Detailed routing
# is a stage of its own (flow/detail_route.tcl), so that it restarts from here.

source flow/backend_common.tcl
open_stage $out/5_1_cts.odb 1

# Routing layers
# Global routes start at M2, because M1 holds the cell pins and rails, and
# the clock keeps to M4 to M7. M8 and M9 carry only the mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Vertical layers at the spine's south end
# Where the spine meets the beam output strip, eight gcells of M3, M5 and M7
# overflowed at 25% and the router iterated for 25 minutes without clearing
# them. At 15% on the vertical layers it routes in seconds.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15

# Global route
# global_route stops on any overflow that its congestion iterations leave,
# so detailed routing never starts on an overflowed route.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Electrical repair
# The functional SDC holds scan_en by case analysis, which leaves its nets
# without slews, so repair would pass over them. It runs with scan_en free,
# since sign-off judges slew on every net.
# Extraction read long spine nets up to 30% slower than this stage's
# estimate, so repair works to 25% below the slew limit and 20% below the
# capacitance limit. A BUFx2 left from placement drove 157 um of spine at
# 290 ps of estimated slew against the 320 ps limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 20
read_sdc $::env(SDC_FILE)
legalize_routed repair_design
estimate_parasitics -global_routing

# Tiles against their stops on global-route parasitics
# The stops came out some 12 ps later at global route than the placement
# estimate of the tree stage said, while the short tile branch hardly moved.
# Each tile whose ring register pairs lie early at SS by more than half a
# buffer, after the tree stage's bias, gets its delay here, ahead of the
# timing repair. The flavour of each buffer is left to the ECO on extracted
# parasitics, because swaps between estimates of this stage left the
# estimator inconsistent (EST-0104) for the repair after.
source flow/cluster_tile_clock.tcl
lassign [tile_balance_setup] insertion offsets neighbours pairs
set pair_bias 3.0
set tile_steps 0
for {set round 1} {$round <= 4} {incr round} {
  set added {}
  for {set index 0} {$index < 16} {incr index} {
    if {[tile_pair_centre $index [lindex $pairs $index] $offsets] + $pair_bias < -12.5} {
      lappend added $index [delay_in_front [tile_front $index] tile_route_balance_$index]
    }
  }
  if {![llength $added]} {
    break
  }
  legalize_routed tile_balance_$round
  estimate_parasitics -global_routing
  incr tile_steps [expr {[llength $added] / 2}]
}
puts "tile delay steps at global route: $tile_steps"
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing

# Setup repair at SS, then hold at FF, with the margins of the tree stage
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize_routed repair_timing
estimate_parasitics -global_routing

# Setup again on the legal placement
# Legalizing moved hold buffers up to 12 um in the crowded beam output
# region, which cost the beam_ready paths 27 ps of setup. This repair
# resizes and swaps threshold flavours but removes no buffer, so that the
# hold repair stands, and the hold repair after it catches what the
# resizing sped up.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -repair_tns 100
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize_routed repair_setup
check_placement -verbose
estimate_parasitics -global_routing

# Timing at global route
report_hold_buffers $reports/grt_hold_buffers.rpt
report_slack_summary
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $reports/grt_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end > $reports/grt_hold_ff.rpt
set setup_wns [worst_slack_ps max]
set hold_wns [worst_slack_ps min]

# Tiles against their stops on global-route parasitics, without derates
unset_timing_derate
report_tile_skews $reports/grt_tiles.rpt "Tile clock pins against their stops at global route (ps)" \
  $neighbours $insertion
report_pair_skews $reports/grt_pairs.rpt "Ring register pairs at global route" $pairs $offsets
report_stop_spread $reports/grt_stops.rpt "Stop registers at global route (ps)"
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing

write_route_gate $setup_wns $hold_wns
