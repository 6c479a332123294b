# Detailed route of the ECO's layout, in a session of its own
#
# flow/eco_timing.tcl runs this when its repair changed the layout, with
# every signal net's wires removed and the guides kept. Routing only the
# changed nets in the ECO's session stopped on the cluster of release-1 on
# DRT-1231, on pins of nets that kept their wires, and a second
# detailed_route in that session started from the first one's state and
# left 202 violations. Extraction drops the router's min-area patches, so
# the layout is written before it is extracted.

source flow/backend_common.tcl
source flow/layout_common.tcl
read_db $out/6_eco_unrouted.odb
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO route: $violations violations after detailed routing"
if {$violations > 0} {
  error "$violations routing violations after the ECO's route"
}

check_routed_nets

place_fill
write_db $out/6_eco_routed.odb
extract_layout $out/6_eco_routed.spef
