# Global route of the tile and repair on its parasitics. Detailed routing is
# a stage of its own (flow/detail_route.tcl), so that it restarts from here.

source flow/platform.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
read_db $out/5_1_cts.odb
set_parasitics_model
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Routing layers
# The tile routes on M1 to M6 and leaves M7 over its east edge to the top's
# hop wires. Routes start at M2, because M1 holds the cell pins and rails,
# and the clock keeps to M4 to M6. We hold back more of M2 and M3 than the
# layers above, because a crowded M2 slows the detailed router most.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2

# Global route
# global_route stops on any overflow that its congestion iterations leave.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Electrical repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Setup repair at SS, then hold at FF with the margin of the tree stage
repair_timing -setup -repair_tns 100
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Timing at global route
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $reports/grt_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end > $reports/grt_hold_ff.rpt

# Detailed routing starts only with timing nearly met, because the
# router takes most of the run and repair after it costs another route. A
# rejected database is kept for diagnosis under another name.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < $::env(ROUTE_SETUP_FLOOR) || $hold_wns < 0} {
  write_db $out/5_2_global_rejected.odb
  error [format "global route leaves setup WNS %.1f ps and hold WNS %.1f ps" $setup_wns $hold_wns]
}
write_db $out/5_2_global.odb
