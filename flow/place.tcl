# Timing-driven placement of a level, repaired for setup at the slow corner

source flow/platform.tcl
set out $::env(OUT)
read_db $::env(PLACE_DB)
set_parasitics_model
set_dont_use $dont_use_cells

# Constraints
# The run stops on a name that matches nothing and on any check_setup
# finding, such as an unconstrained endpoint or an unclocked register.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $messages]} {
  error "$::env(SDC_FILE) names an object that does not exist"
}
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked paths"
}

# Routing model for the placer's congestion estimate
# Signals start at M2 because M1 holds the cell pins and rails.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# Placement runs in two sessions around the scan stitching. The first
# session places the netlist globally and stops. flow/scan_stitch.py then
# stitches the chains by location, and the second session repairs and
# legalizes the stitched netlist.
if {$::env(PLACE_STEP) eq "global"} {
  # Netlist preparation
  # ABC's buffers are removed so that the resizer can buffer with placement.
  repair_tie_fanout [get_lib_pins TIELOx1_ASAP7_75t_L/L]
  repair_tie_fanout [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
  remove_buffers

  # Port buffers, so that every switching port sees one cell of known drive
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

  # Global placement
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
  write_db $out/4_2_global.odb
  exit
}
estimate_parasitics -placement

# Electrical repair, then setup repair at SS
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Summary over both corners, setup from SS and hold from FF
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db $out/4_place.odb
