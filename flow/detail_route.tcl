# Detailed route of a globally routed database, with the antenna check
# before and after it and a check that every signal net has wires.

source flow/platform.tcl
source flow/layout_common.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
read_db $out/5_2_global.odb

# Antennas
# The kit has no antenna rules and no diode cell, so there is nothing to
# repair, and the check must find nothing.
check_antennas -report_file $reports/grt_antennas.rpt

# Detailed route on the layers that the level gives
# detailed_route takes no layer options in this OpenROAD (DRT-0509), so
# set_routing_layers sets them.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

check_routed_nets
report_design_area

write_db $out/5_2_route.odb
