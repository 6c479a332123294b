# Placed tile: timing at SS, hold at FF, cells, utilization and a picture

source flow/platform.tcl
set out $::env(OUT)
set reports $out/reports
read_db $out/4_place.odb
read_sdc $::env(SDC_FILE)
set_parasitics_model
estimate_parasitics -placement

# Constraint check and paths
check_setup -verbose > $reports/place_check_setup.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format summary > $reports/place_setup_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
  > $reports/place_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} \
  > $reports/place_hold_ff.rpt

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set setup_wns [sta::format_time [sta::worst_slack_scene $slow max] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]
set hold_wns [sta::format_time [sta::worst_slack_scene $fast min] 1]
set hold_tns [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]

# Cells by kind
# Buffers and ties are left out of the logic count, as sign-off counts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set logic 0
set flops 0
set slvt 0
set taps 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(BUF|TIE)} $name]} {
    incr logic
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Ring port registers against the east edge
set die [$block getDieArea]
set farthest 0.0
foreach inst [[$block findGroup ring_port] getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    set distance [expr {([$die xMax] - [[$inst getBBox] xMin]) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
  }
}

# Summary
set summary [open $reports/place.rpt w]
puts $summary "Placed rxbf_tile"
puts $summary [format "  setup WNS at SS          %8s ps" $setup_wns]
puts $summary [format "  setup TNS at SS          %8s ps" $setup_tns]
puts $summary [format "  hold WNS at FF           %8s ps" $hold_wns]
puts $summary [format "  hold TNS at FF           %8s ps" $hold_tns]
puts $summary [format "  cells                    %8d" $cells]
puts $summary [format "  logic cells              %8d" $logic]
puts $summary [format "  flops                    %8d" $flops]
puts $summary [format "  SLVT share               %8.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "  taps                     %8d" $taps]
puts $summary [format "  cell area                %8.1f um2" $cell_area]
puts $summary [format "  core area                %8.1f um2" $core_area]
puts $summary [format "  utilization with taps    %8.1f %%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts $summary [format "  ring port flops within   %8.2f um of the east edge" $farthest]
puts $summary "\nFive worst setup paths at SS"
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 -format end >> $reports/place.rpt

# Boxes for the picture, coloured by unit
set boxes [open $reports/place_boxes.txt w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit other
  }
  set box [$inst getBBox]
  puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach box [[$block findRegion ring_port] getBoundaries] {
  puts $boxes "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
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
