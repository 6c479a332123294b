# Set-up and steps that the back-end stages of both levels share

source flow/platform.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

# Tile views, at the cluster
if {[info exists ::env(TILE_VIEWS)]} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(TILE_VIEWS)/rxbf_tile_$corner.lib
  }
}

# A stage's database and constraints
# The SDC measures its port budgets from the mean clock arrival at the
# registers once the tree is built, so a stage after the tree reads it with
# that flag set.
proc open_stage {db tree_built} {
  global dont_use_cells
  read_db $db
  set_parasitics_model
  set_dont_use $dont_use_cells
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
}

# Legal placement inside an incremental global route
proc legalize_routed {name} {
  global reports
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt
}

# Slack summary, setup from SS and hold from FF
proc report_slack_summary {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Clock tree figures of a stage
proc report_tree {file} {
  global corners
  report_clock_skew -setup > $file
  report_clock_skew -hold >> $file
  foreach corner $corners {
    report_clock_latency -scenes $corner >> $file
  }
}

# Worst slack of a scene, or of all, in ps
proc worst_slack_ps {side {scene ""}} {
  if {$scene eq ""} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  }
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

# Detailed routing starts only with timing nearly met, because the router
# takes most of the run and repair after it costs another route. A rejected
# database is kept for diagnosis under another name.
proc write_route_gate {setup_wns hold_wns} {
  global out
  if {$setup_wns < $::env(ROUTE_SETUP_FLOOR) || $hold_wns < 0} {
    write_db $out/5_2_global_rejected.odb
    error [format "global route leaves setup WNS %.1f ps and hold WNS %.1f ps" $setup_wns $hold_wns]
  }
  write_db $out/5_2_global.odb
}

# Database, DEF and a netlist without the taps and fill, which have no logic
proc write_layout {stem} {
  global out
  write_db $out/$stem.odb
  write_def $out/$stem.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$stem.v
}

# Extracted parasitics into every corner, with the SDC read on both sides
# The SDC's port budgets count from the mean clock arrival that it measures
# when it is read, so it is read again once the parasitics are in. A load
# that the SDC sets after the parasitics is timed wrongly until they are
# read again, so they are read twice.
proc read_extracted {spef} {
  global corners
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC_FILE)
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# One delay buffer adds about 25 ps at SS, too coarse for the ring, so it
# takes whichever threshold flavour leaves the smallest error, as the
# script given measures it. The swap keeps every wire.
# A cell in another master of its footprint
# replace_cell drops the estimated parasitics of the cell's nets, so that a
# stage on estimates read a stop 6 ps early after its leaves went to the L
# flavour and back (5_1_cts of a development build of the cluster); with
# estimated set, those nets are estimated again. Parasitics read from SPEF
# stay through the swap.
proc swap_master {cell master estimated} {
  replace_cell $cell $master
  if {$estimated} {
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        est::estimate_parasitic_net $net
      }
    }
  }
}

# The flavour of a delay buffer that leaves the error script's figure
# smallest. The tile's tree stage calls it with reestimate 0, as release
# 1.0 and release-6 built the tile, so that each flavour is judged with
# its nets' estimates dropped.
proc pick_flavor {buffer error_script parasitics {reestimate 0}} {
  set best ""
  foreach flavor {L R SL} {
    swap_master $buffer BUFx4_ASAP7_75t_$flavor $reestimate
    set error [uplevel #0 $error_script]
    if {$best eq "" || $error < $best_error} {
      set best $flavor
      set best_error $error
    }
  }
  replace_cell $buffer BUFx4_ASAP7_75t_$best
  estimate_parasitics $parasitics
}

# Hold buffers by what they feed
# A hold buffer counts as a scan one when the chain of hold buffers that it
# starts ends on scan inputs alone. Those that repair puts inside a kept
# module carry the module's name in front of theirs.
proc report_hold_buffers {file} {
  set counts [dict create scan 0 functional 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} {
      continue
    }
    set current $inst
    while 1 {
      set loads {}
      foreach iterm [[[$current findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [regexp {(^|/)hold\d+$} [[[lindex $loads 0] getInst] getName]]} {
        set current [[lindex $loads 0] getInst]
        continue
      }
      break
    }
    set pins [lsort -unique [lmap iterm $loads {[$iterm getMTerm] getName}]]
    if {[llength $loads] && $pins eq "SI"} {
      dict incr counts scan
    } else {
      dict incr counts functional
    }
  }
  set line [format "hold buffers: %d, %d on scan paths, %d on functional paths" \
    [expr {[dict get $counts scan] + [dict get $counts functional]}] [dict get $counts scan] \
    [dict get $counts functional]]
  set report [open $file w]
  puts $report $line
  close $report
  puts $line
}
