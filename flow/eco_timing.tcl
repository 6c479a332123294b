# Timing ECO on a routed and filled database by threshold swaps
#
# Every ASAP7 cell has the same layout in its three threshold flavours but
# the implant, so a swap needs no new routing and leaves the extraction
# valid. Hold misses at FF take a slower flavour on their data path or at
# the launching register, where setup at SS can afford it. Setup misses at
# SS take a faster flavour where hold at FF can afford it.

source flow/platform.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
if {[info exists ::env(TILE_VIEWS)]} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(TILE_VIEWS)/rxbf_tile_$corner.lib
  }
}
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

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

proc report_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  puts [format "%-24s setup WNS at SS %7.1f ps, hold WNS at FF %7.1f ps" $label $setup $hold]
}

report_state "before"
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

# Database, DEF and netlist, without the physical-only cells in the netlist
write_db $out/6_eco.odb
write_def $out/6_eco.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/6_eco.v
