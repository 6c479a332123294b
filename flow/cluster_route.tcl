# Global route of the cluster and repair on its parasitics. Detailed routing
# is a stage of its own (flow/detail_route.tcl), so that it restarts from here.

source flow/platform.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
foreach corner $corners {
  read_liberty -corner $corner $::env(TILE_VIEWS)/rxbf_tile_$corner.lib
}
read_db $out/5_1_cts.odb
set_parasitics_model
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC_FILE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Setup repair at SS, then hold at FF, with the margins of the tree stage
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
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
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_setup.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Timing at global route
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $reports/grt_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end > $reports/grt_hold_ff.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Tiles against their stops on global-route parasitics, without derates
source flow/cluster_tile_clock.tcl
set insertion [read_tile_insertion $::env(TILE_VIEWS) $corners]
unset_timing_derate
report_tile_skews $reports/grt_tiles.rpt "Tile clock pins against their stops at global route (ps)" \
  [tile_neighbour_pins] $insertion
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing

# Detailed routing starts only with timing nearly met, because the router
# takes most of the run and repair after it costs another route. A rejected
# database is kept for diagnosis under another name.
if {$setup_wns < $::env(ROUTE_SETUP_FLOOR) || $hold_wns < 0} {
  write_db $out/5_2_global_rejected.odb
  error [format "global route leaves setup WNS %.1f ps and hold WNS %.1f ps" $setup_wns $hold_wns]
}
write_db $out/5_2_global.odb
