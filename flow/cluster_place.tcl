# Cluster placement, timing-driven, repaired for setup at SS with the tiles timed by their Liberty view

source flow/platform.tcl
set out $::env(OUT)
read_liberty $::env(TILE_LIB)
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
set_parasitics_model
set_dont_use $dont_use_cells

# Routing layers of the top
# Signals start at M2 because M1 holds the cell pins and rails, and M8 and
# M9 carry only the mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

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
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

  # buffer_ports skips inputs under case analysis, so each of those that
  # drives cells gets its buffer by name.
  set block [ord::get_db_block]
  foreach name $::env(CASE_PORTS) {
    set net [[$block findBTerm $name] getNet]
    if {[$net getITermCount] > 0} {
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    }
  }

  # Global placement
  # The stops stay in their regions beside the tile ring pins. The placer's
  # routability mode is left off. Its estimate counts the tiles' blocked
  # layers as overflow and inflates cells for nothing, while a global route
  # of the placed cluster finds no overflow.
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  write_db $out/4_2_global.odb
  exit
}
estimate_parasitics -placement

# Electrical repair, then setup repair at SS
# The ports held low by case analysis switch in the shift mode, so their
# nets are repaired with the analysis lifted.
foreach name $::env(CASE_PORTS) {
  unset_case_analysis [get_ports $name]
}
repair_design
foreach name $::env(CASE_PORTS) {
  set_case_analysis 0 [get_ports $name]
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# Slew and wire length again, for the long nets that timing repair buffered
repair_design
estimate_parasitics -placement

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Summary
report_worst_slack -max
report_tns -max
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}

write_db $out/4_place.odb
