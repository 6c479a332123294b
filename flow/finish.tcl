# Fill, extracted timing and the tile's final database, DEF and netlist

source flow/platform.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
read_db $out/5_2_route.odb
set block [ord::get_db_block]

# Fill
# Every gap left in the rows takes a decap or filler cell, widest first, so
# that the wells, implants and rails run unbroken. The filler placer matches
# each gap to the threshold implant of its neighbours, so it is offered the
# cells of all three flavours. The taps stay in place.
set fill_masters {}
foreach flavor {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Final database, DEF and netlist
# The netlist leaves out the taps and fill, which have no logic.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/6_final.v

# Extracted timing
# The SDC is read before the parasitics, because a load set after them is
# timed wrongly until they are read again. The kit has one set of
# extraction rules, and its result is read into each corner on its own.
set_parasitics_model
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/6_final.spef
}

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
puts $summary "Final rxbf_tile, extracted parasitics"
puts $summary [format "  setup WNS at SS          %8s ps" [sta::format_time [sta::worst_slack_scene $slow max] 1]]
puts $summary [format "  setup TNS at SS          %8s ps" [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]]
puts $summary [format "  hold WNS at FF           %8s ps" [sta::format_time [sta::worst_slack_scene $fast min] 1]]
puts $summary [format "  hold TNS at FF           %8s ps" [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]]
puts $summary [format "  fill and decap cells     %8d" $fill_cells]
close $summary
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner >> $reports/final.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 5 -format end >> $reports/final.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $reports/final.rpt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} > $reports/final_setup_ss.rpt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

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
