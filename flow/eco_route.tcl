# Detailed route of the ECO's layout again, in a session of its own
#
# The ECO's session extracts its layout after routing, and extraction drops
# the router's min-area patches, so the database that the session writes
# lacks them (sign-off counted 11,418 rule violations on the cluster of
# release-1). A second detailed_route in that session also starts from the
# first one's state: after DRT-1231 it left 202 violations as they were. So
# when the ECO has routed, this session reads what it wrote, routes it
# again from its own wires, fills it, writes the layout and only then
# extracts it. It runs from flow/eco_timing.tcl.

source flow/backend_common.tcl
source flow/layout_common.tcl
read_db $out/6_eco.odb
set_parasitics_model
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
remove_fillers
detailed_route -output_drc $reports/eco_reroute_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO route again: $violations violations after detailed routing"
if {$violations > 0} {
  error "$violations routing violations remain after the ECO's second route"
}
place_fill
write_layout 6_eco
extract_layout $out/6_eco.spef
read_extracted $out/6_eco.spef
report_slack_summary
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $reports/eco_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end > $reports/eco_hold_ff.rpt
