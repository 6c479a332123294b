# Global route of the cluster, repair on its parasitics, then detailed route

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

# Global route
# global_route stops on any overflow that its congestion iterations leave,
# so detailed routing never starts on an overflowed route.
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
write_db $out/5_2_global.odb

# Detailed routing starts only with timing nearly met, because the router
# takes most of the run and repair after it costs another route.
if {$setup_wns < $::env(ROUTE_SETUP_FLOOR) || $hold_wns < 0} {
  error [format "global route leaves setup WNS %.1f ps and hold WNS %.1f ps" $setup_wns $hold_wns]
}

# Antennas
# The kit has no antenna rules and no diode cell, so there is nothing to
# repair, and the check must find nothing.
check_antennas -report_file $reports/grt_antennas.rpt

# Detailed route
# Signals may also use M1 here, for pin access and short jogs, and never M8
# or M9.
set_routing_layers -signal M1-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# Every signal net with more than one pin must have wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires, such as [lindex $unrouted 0]"
}
report_design_area

write_db $out/5_2_route.odb
