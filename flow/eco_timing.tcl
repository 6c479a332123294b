# Electrical repair and timing ECO on a routed and filled database
#
# Slew, capacitance and fanout misses are repaired first, with delay
# buffers for hold misses beside them, so that the threshold swaps work on
# the final wires. Every ASAP7 cell has the same
# layout in its three threshold flavours but the implant, so a swap needs no
# new routing and leaves the extraction valid. Hold misses at FF take a
# slower flavour on their data path or at the launching register, where
# setup at SS can afford it. Setup misses at SS take a faster flavour where
# hold at FF can afford it.

source flow/backend_common.tcl
source flow/layout_common.tcl
read_db $::env(ECO_SOURCE)
read_extracted $::env(ECO_SPEF)
set_parasitics_model
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Targets and the guard on the other side, in ps as the SDC
set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set guard $::env(ECO_GUARD)

# Flavour order, slow to fast
set flavor_order {R L SL}

proc flavor_step {master step} {
  global flavor_order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch $flavor_order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavor_order]} {
    return ""
  }
  set name $stem[lindex $flavor_order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Least slack at any output pin of a cell, on one side
proc cell_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path from the launching register on, the capturing register
# aside, so that the clock tree is never touched
proc path_cells {path_end} {
  set cells {}
  set launched 0
  set capture [get_full_name [get_cells -of_objects [$path_end pin]]]
  foreach pin [lreverse [[$path_end path] pins]] {
    if {!$launched && [get_property $pin is_register_clock]} {
      set launched 1
    }
    if {!$launched} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[llength $inst] != 1} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ne $capture && ![dict exists $cells $name]} {
      dict set cells $name $inst
    }
  }
  return $cells
}

# One swap per failing endpoint and round: on the path to it, the cell with
# the most slack on the other side that still has a flavour to give. The
# swaps wait until every path is read, because a swap frees the timer's
# paths.
proc eco_round {side target step scene other_side} {
  global guard
  set paths {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $target \
                 -group_path_count 5000 -endpoint_path_count 1] {
    lappend paths [path_cells $end]
  }
  set changed [dict create]
  foreach cells $paths {
    set best ""
    set best_slack $guard
    dict for {name inst} $cells {
      if {[dict exists $changed $name]} {
        continue
      }
      set master [get_name [get_lib_cells -of_objects $inst]]
      if {[flavor_step $master $step] eq ""} {
        continue
      }
      set slack [cell_slack $inst $other_side]
      if {$slack > $best_slack} {
        set best $name
        set best_inst $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set changed $best $best_inst
    }
  }
  dict for {name inst} $changed {
    set master [get_name [get_lib_cells -of_objects $inst]]
    replace_cell $inst [flavor_step $master $step]
  }
  return [list [llength $paths] [dict size $changed]]
}

proc hold_wns_ff {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
}

proc report_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  puts [format "%-24s setup WNS at SS %7.1f ps, hold WNS at FF %7.1f ps" $label $setup $hold]
}

# Slew, capacitance and fanout misses
# Sign-off judges these in every mode, so the ports that this mode holds by
# case analysis are freed for the check. They stay free until the SDC is
# read again or the caller holds them low again.
proc check_electrical {file} {
  foreach name $::env(ECO_FREE_PORTS) {
    unset_case_analysis [get_ports $name]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                [sta::max_fanout_violation_count]]
  puts [format "%-24s slew %d, capacitance %d, fanout %d" [file rootname [file tail $file]] {*}$misses]
  return $misses
}

# Master, place and orientation of every cell but the fill
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# Pins of every signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

report_state "before"

set rerouted_layout [expr {[info exists ::env(ECO_REROUTED)] && $::env(ECO_REROUTED)}]
if {[info exists ::env(TILE_VIEWS)]} {
  source flow/cluster_tile_clock.tcl
  source flow/cluster_clock_trim.tcl
}

# Tiles early against their stops, at the cluster
# A flavour swap moves a tile by a few ps only, so a tile that extraction
# leaves early by more than about half a buffer takes one more delay buffer
# in the electrical pass, which places and routes it with the repair. The
# tiles are chosen here with the derates lifted, and the SDC and the
# parasitics are read again after.
set early_tiles {}
set tap_steps {}
if {!$rerouted_layout && [info exists ::env(TILE_VIEWS)]} {
  unset_timing_derate
  set delays [front_buffer_delays]
  set tap_steps [early_taps $reports/eco_taps_before.rpt $delays]
  puts "register taps early against the latest: [dict size $tap_steps] ($tap_steps)"
  set early_tiles [early_tiles $reports/eco_tiles_before.rpt $delays $tap_steps]
  puts "tiles early against their stops: [llength $early_tiles] ($early_tiles)"
  read_extracted $::env(ECO_SPEF)
}

# Electrical repair
# The repair buffers or resizes, and those cells and their nets are placed
# and routed again. It sees the misses on extracted parasitics but sizes its
# buffers on estimated wires, and at global routing the estimates read the
# cluster's long scan enable nets at 188 to 244 ps where extraction gave up
# to 345 ps. So it works to a margin below the limits. It runs once, on the
# layout of the final stage, and also when only a tile needs its delay
# buffer. The layout that it routes anew is only reported on.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set margin $::env(ECO_ELECTRICAL_MARGIN)
set misses [check_electrical $reports/eco_electrical_before.rpt]
set pass 0
set hold_buffers 0
while {!$rerouted_layout && ([tcl::mathop::+ {*}$misses] > 0 || [hold_wns_ff] < 0.0 || [llength $early_tiles]
       || [dict size $tap_steps]) && $pass < 1} {
  incr pass
  set places [cell_places $block]
  set pins [net_pins $block]

  # Repair with the global router listening
  global_route -start_incremental
  dict for {tap count} $tap_steps {
    set front $tap
    for {set step 0} {$step < $count} {incr step} {
      set front [delay_in_front $front tap_eco_balance]
    }
  }
  foreach index $early_tiles {
    delay_in_front [tile_front $index] tile_eco_balance_$index
  }
  if {[llength $early_tiles] || [dict size $tap_steps]} {
    puts "electrical pass $pass: [tcl::mathop::+ 0 {*}[dict values $tap_steps]] tap delay buffers,\
      [llength $early_tiles] tile delay buffers"
  }
  repair_design -slew_margin $margin -cap_margin $margin

  # Hold buffers in the first pass
  # A hold miss that the swaps cannot reach gets delay buffers, routed with
  # the electrical repair in one incremental route. On cluster-route-6 the
  # extracted layout read hold at -25.4 ps at FF, where global route had
  # +15.0 ps: the clock wires to the output FIFO's entry gates came out
  # some 40 ps slower than their estimate, and the data path from the beam
  # output registers had no cell left to slow by a swap. The repair works
  # in the functional mode, with the freed ports held again, to the ECO's
  # hold target.
  if {$pass == 1 && [hold_wns_ff] < 0.0} {
    foreach name $::env(ECO_FREE_PORTS) {
      set_case_analysis 0 [get_ports $name]
    }
    set before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_target
    set hold_buffers [expr {[llength [$block getInsts]] - $before}]
    puts "electrical pass $pass: $hold_buffers hold buffers"
    foreach name $::env(ECO_FREE_PORTS) {
      unset_case_analysis [get_ports $name]
    }
  }
  if {[cell_places $block] eq $places} {
    global_route -end_incremental
    puts "electrical pass $pass: the repair changed nothing"
    break
  }

  # Places for the new and resized cells only
  # Every other cell is locked, because the legalizer would otherwise push
  # neighbours aside and their nets would lose their wires.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires
  set rerouted [dict create]
  dict for {name place} [cell_places $block] {
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name pin_list} [net_pins $block] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $pin_list} {
      dict set rerouted $name [$block findNet $name]
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "electrical pass $pass: [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$pass.rpt

  # Detailed route in sessions of their own
  # Routing only the changed nets in this session stopped on the cluster of
  # release-1 on DRT-1231, on pins of nets that kept their wires; a second
  # detailed_route in the same session started from the first one's state
  # and left 202 violations; and extraction here drops the router's
  # min-area patches from the database that this session would write. So
  # every signal net loses its wires, keeping its guides, and the layout
  # goes to flow/eco_route.tcl, which routes it from the guides as the
  # route stage does, fills it, writes it and then extracts it. This script
  # then runs again on that layout for the clock trims and the swaps, and
  # this session ends.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $out/6_eco_unrouted.odb
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    -log $out/logs/6_eco_route.log flow/eco_route.tcl >@ stdout 2>@ stderr
  set ::env(ECO_SOURCE) $out/6_eco_routed.odb
  set ::env(ECO_SPEF) $out/6_eco_routed.spef
  set ::env(ECO_REROUTED) 1
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    -log $out/logs/6_eco_swaps.log flow/eco_timing.tcl >@ stdout 2>@ stderr
  exit
}
foreach name $::env(ECO_FREE_PORTS) {
  set_case_analysis 0 [get_ports $name]
}

# The swaps leave the extraction as it was
file copy -force $::env(ECO_SPEF) $out/6_eco.spef

# Tap and tile clock trims, at the cluster
if {[info exists ::env(TILE_VIEWS)]} {
  set trimmed_taps [trim_taps $reports/eco_taps.rpt]
  unset_timing_derate
  trim_stop_clocks $reports/eco_stop_trim.rpt "Stop clock trim after the ECO's reroute, extracted parasitics (ps)" 0
  trim_ring_clocks $reports/eco_ring_trim.rpt $trimmed_taps 12.0
  trim_tile_clocks $reports/eco_tiles.rpt
  read_extracted $out/6_eco.spef
  report_state "tile clock trim"

  # Sign-off read the ingest FIFO's gated branches 57.5 ps before the mean
  # of the port registers, against its limit of 55.6 ps, where this session
  # reads them only 22 ps early. Holding the port registers within 15 ps
  # here moves those branches 15 ps later.
  trim_port_registers 15.0 $reports/eco_port_registers.rpt
  report_state "port register trim"
}

set swaps 0

# Hold
for {set round 1} {$round <= 20} {incr round} {
  lassign [eco_round min $hold_target -1 FF max] failing changed
  incr swaps $changed
  report_state "hold round $round: $failing ends, $changed swaps"
  if {!$failing || !$changed} {
    break
  }
}

# Setup
for {set round 1} {$round <= 20} {incr round} {
  lassign [eco_round max $setup_target 1 SS min] failing changed
  incr swaps $changed
  report_state "setup round $round: $failing ends, $changed swaps"
  if {!$failing || !$changed} {
    break
  }
}

puts "threshold swaps: $swaps"
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $reports/eco_setup_ss.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end > $reports/eco_hold_ff.rpt
check_electrical $reports/eco_electrical.rpt

write_layout 6_eco

