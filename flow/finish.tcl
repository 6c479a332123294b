# Fill, extracted timing and the final database, DEF and netlist of either level

source flow/backend_common.tcl
source flow/layout_common.tcl
read_db $out/5_2_route.odb
set block [ord::get_db_block]
set design $::env(DESIGN)

place_fill

# Final database, DEF and netlist
# The cluster's netlist keeps the tiles as cells.
write_layout 6_final

# Extracted timing
set_parasitics_model
extract_layout $out/6_final.spef
read_extracted $out/6_final.spef

# Final report
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set fill_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_cells
  }
}
set summary [open $reports/final.rpt w]
puts $summary "Final $design, extracted parasitics"
puts $summary [format "  setup WNS at SS          %8s ps" [sta::format_time [sta::worst_slack_scene $slow max] 1]]
puts $summary [format "  setup TNS at SS          %8s ps" [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]]
puts $summary [format "  hold WNS at FF           %8s ps" [sta::format_time [sta::worst_slack_scene $fast min] 1]]
puts $summary [format "  hold TNS at FF           %8s ps" [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]]
puts $summary [format "  fill and decap cells     %8d" $fill_cells]
close $summary
report_tree $reports/final_tree.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format end >> $reports/final.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $reports/final.rpt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} > $reports/final_setup_ss.rpt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Tiles against their stops on extracted parasitics, without derates
# This comes last, because the derates stay lifted.
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/cluster_tile_clock.tcl
  set insertion [read_tile_insertion $::env(TILE_VIEWS) $corners]
  unset_timing_derate
  report_tile_skews $reports/final_tiles.rpt "Tile clock pins against their stops, extracted parasitics (ps)" \
    [tile_neighbour_pins] $insertion
  report_stop_spread $reports/final_stops.rpt "Stop registers, extracted parasitics (ps)"
}

# Boxes for the picture, coloured by unit
set die [$block getDieArea]
set boxes [open $reports/final_boxes.txt w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit other
  }
  set box [$inst getBBox]
  puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes
