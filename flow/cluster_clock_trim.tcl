# Tile clock trim on the extracted cluster: one more delay buffer for a tile
# that extraction leaves early, and threshold swaps on the tile branch

# Delay of one more buffer in front of a branch buffer, by flavour
# Measured on the delay buffer next to a branch buffer, whose load is the
# one that a new buffer will drive, at the slow corner's latest and the
# fast corner's earliest arrivals. Where no tile has one (the tree stage's
# balance on the ring register pairs can leave every tile without), on a
# balance buffer of the register tree that drives a single BUFx12f front,
# the same load. Called with the derates lifted.
proc front_buffer_delays {} {
  set name ""
  for {set index 0} {$index < 16 && $name eq ""} {incr index} {
    set name [lindex [tile_delay_chain $index] 0]
  }
  if {$name eq ""} {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    [[ord::get_db_block] getInsts]] {
      if {![string match BUFx4_ASAP7_75t_* [[$inst getMaster] getName]] || ![string match *_balance* [$inst getName]]} {
        continue
      }
      set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        [[$iterm getInst] getMaster] getName}]
      if {[llength $loads] == 1 && [string match BUFx12f_ASAP7_75t_* [lindex $loads 0]]} {
        set name [$inst getName]
        break
      }
    }
  }
  if {$name eq ""} {
    error "no delay buffer in front of any tile, nor a balance buffer in front of a BUFx12f front"
  }
  puts "delay buffer measured on $name"
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set delays {}
  foreach flavor {L R SL} {
    replace_cell $cell BUFx4_ASAP7_75t_$flavor
    set row {}
    foreach property {arrival_max_rise arrival_min_rise} {
      lappend row [expr {[get_property [get_pins $name/Y] $property] - [get_property [get_pins $name/A] $property]}]
    }
    dict set delays $flavor $row
  }
  replace_cell $cell $master
  return $delays
}

# Register clock pins below a clock cell, through buffers and clock gates
proc registers_below {name} {
  set pins {}
  set pending [list [[[ord::get_db_block] findInst $name] findITerm Y]]
  while {[llength $pending]} {
    set pending [lassign $pending output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [$inst findITerm GCLK]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pins {*}[registers_below [$inst getName]]
      }
    }
  }
  return $pins
}

# Taps of the register trunk that extraction leaves early
# The trunk's long wires came out of detailed routing up to 35 ps slower
# than their estimate on one half of the spine and 14 ps on the other
# (cluster-route-7), which moved whole rows of stops against each other and
# against their tiles. Each tap whose registers are early against the
# latest tap by more than half a buffer takes one BUFx4 in front of it for
# every buffer's worth, placed and routed with the repair. Returns the taps
# with their step counts.
proc early_taps {report delays} {
  global corners
  set slow_step [lindex [dict get $delays L] 0]
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_} [$inst getName]]} {
      dict set arrivals [$inst getName] [mean_arrival [registers_below [$inst getName]] arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    error "no clock_tap_ cell in the cluster"
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set steps [dict create]
  set file [open $report w]
  puts $file [format "Register taps before the ECO, extracted parasitics, %s without derates (ps); one step %.1f ps" \
    [lindex $corners 0] $slow_step]
  dict for {name arrival} $arrivals {
    set count [expr {int(round(($target - $arrival) / $slow_step))}]
    if {$count > 0} {
      dict set steps $name $count
    }
    puts $file [format "%-36s %8.1f %+8.1f  steps %d" $name $arrival [expr {$arrival - $target}] $count]
  }
  close $file
  return $steps
}

# Stop clock pins by the tap above them
proc stop_taps {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_} [$inst getName]]} {
      foreach pin [registers_below [$inst getName]] {
        if {[regexp {^u_stop_(\d+)[./]} [get_full_name $pin] -> index]} {
          dict set taps $index [$inst getName]
        }
      }
    }
  }
  return $taps
}

# Tiles that extraction leaves early
# A tile takes one more delay buffer when some flavour of it brings the
# worst of its ring register pairs, at either corner, closer to closure,
# once the taps have their steps. A tile early only at FF by a little
# would otherwise end late at SS, where the buffer adds most. The means
# of the tile's ring port registers against its stops are reported beside.
proc early_tiles {report delays tap_steps} {
  global corners
  lassign [tile_balance_setup] insertion offsets neighbours pairs
  report_tile_skews $report "Tile clock pins against their stops before the ECO, extracted parasitics (ps)" \
    $neighbours $insertion
  report_pair_skews [file rootname $report]_pairs.rpt "Ring register pairs before the ECO, extracted parasitics" \
    $pairs $offsets
  dict for {flavor row} $delays {
    puts [format "delay buffer BUFx4_ASAP7_75t_%s in front of a tile: %.1f ps at %s, %.1f ps at %s" \
      $flavor [lindex $row 0] [lindex $corners 0] [lindex $row 1] [lindex $corners end]]
  }

  # Each stop moves with its tap's steps, in the L flavour
  set stop_shift [dict create]
  dict for {stop tap} [stop_taps] {
    if {[dict exists $tap_steps $tap]} {
      set count [dict get $tap_steps $tap]
      dict set stop_shift $stop [list [expr {$count * [lindex [dict get $delays L] 0]}] \
        [expr {$count * [lindex [dict get $delays L] 1]}]]
    }
  }
  set early {}
  for {set index 0} {$index < 16} {incr index} {
    set tile_pairs [lindex $pairs $index]
    set error [lindex [tile_pair_skew $index $tile_pairs $offsets {0.0 0.0} $stop_shift] 0]
    dict for {flavor delay} $delays {
      if {[lindex [tile_pair_skew $index $tile_pairs $offsets $delay $stop_shift] 0] < $error} {
        lappend early $index
        break
      }
    }
  }
  return $early
}

# Flavours of the taps' ECO delay buffers
# A tap's last ECO buffer takes the flavour that brings its registers
# nearest the latest tap without one, on the rerouted layout. Returns, for
# each such tap, its buffer, its register clock pins and the target.
proc trim_taps {report} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_} [$inst getName]]} {
      dict set taps [$inst getName] [registers_below [$inst getName]]
    }
  }
  unset_timing_derate
  set target 0.0
  set trimmed [dict create]
  dict for {name pins} $taps {
    set driver [[[[[ord::get_db_block] findInst $name] findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match tap_eco_balance* [[$driver getInst] getName]]} {
      dict set trimmed $name [[$driver getInst] getName]
    } else {
      set target [expr {max($target, [mean_arrival $pins arrival_max_rise])}]
    }
  }
  set file [open $report w]
  puts $file [format "Register taps after the ECO's reroute, extracted parasitics (ps); target %.1f ps" $target]
  dict for {name buffer} $trimmed {
    set best ""
    foreach flavor {L R SL} {
      replace_cell [get_cells $buffer] BUFx4_ASAP7_75t_$flavor
      set error [expr {abs([mean_arrival [dict get $taps $name] arrival_max_rise] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $flavor
        set best_error $error
      }
    }
    replace_cell [get_cells $buffer] BUFx4_ASAP7_75t_$best
    puts $file [format "%-36s %s %+8.1f" $name $best [expr {[mean_arrival [dict get $taps $name] arrival_max_rise] - $target}]]
  }
  dict for {name pins} $taps {
    if {![dict exists $trimmed $name]} {
      puts $file [format "%-36s - %+8.1f" $name [expr {[mean_arrival $pins arrival_max_rise] - $target}]]
    }
  }
  close $file
  puts "tap trim: [dict size $trimmed] taps"
  set result [dict create]
  dict for {name buffer} $trimmed {
    dict set result $name [list $buffer [dict get $taps $name] $target]
  }
  return $result
}

# Extraction moves the stops against the tile pins by some 10 to 20 ps
# after global route. Each tile's branch and delay buffers then take the
# flavours that leave the worst of its ring register pairs smallest at
# both corners, without bias (trim_tile_flavors). A swap keeps every wire,
# so the extraction stays valid.
proc trim_tile_clocks {report} {
  lassign [tile_balance_setup] insertion offsets neighbours pairs
  set swaps 0
  for {set index 0} {$index < 16} {incr index} {
    incr swaps [trim_tile_flavors $index [lindex $pairs $index] $offsets 0.0 0]
  }
  report_tile_skews $report "Tile clock pins against their stops after the trim, extracted parasitics (ps)" \
    $neighbours $insertion
  report_pair_skews [file rootname $report]_pairs.rpt "Ring register pairs after the trim, extracted parasitics" \
    $pairs $offsets
  puts "tile clock trim: $swaps swaps"
}

# Port registers against their mean clock arrival
# Sign-off holds the registers at the ports to within 5% of the period of
# their mean arrival. The gated branches of the ingest FIFO come out early
# (57.4 ps against 55.6 in cluster-signoff-3), so the clock driver of each
# register that is early by more than the target takes a slower flavour,
# and of one that is late a faster one, round by round. The scan ports and
# the register port's cfg_clk side take no part.
proc port_register_clock_pins {} {
  set starts {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend starts $port
    }
  }
  set ends {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend ends $port
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $starts -endpoints_only -flat] [get_fanin -to $ends -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq "rxbf_tile" || [string match u_reg_port* $name]} {
      continue
    }
    dict set cells $name $cell
  }
  set pins {}
  dict for {name cell} $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

proc trim_port_registers {target report} {
  set pins [port_register_clock_pins]
  set swaps 0
  set file [open $report w]
  for {set round 1} {$round <= 6} {incr round} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [dict create]
    set late [dict create]
    foreach pin $pins arrival $arrivals {
      set driver [clock_driver $pin]
      if {$driver eq ""} {
        continue
      }
      if {$arrival < $mean - $target} {
        # A driver that is already the slowest flavour passes the step to
        # the buffer or clock gate in front of it
        while {[string match *_ASAP7_75t_R [get_property $driver ref_name]]} {
          set input [get_pins -quiet -of_objects $driver -filter "lib_pin_name == A || lib_pin_name == CLK"]
          if {$input eq ""} {
            break
          }
          set upstream [clock_driver [lindex $input 0]]
          if {$upstream eq ""} {
            break
          }
          set driver $upstream
        }
        dict set early [get_full_name $driver] $driver
      } elseif {$arrival > $mean + $target} {
        dict set late [get_full_name $driver] $driver
      }
    }
    puts $file [format "round %d: %d port registers, mean %.1f ps, %.1f to %.1f ps, %d early and %d late drivers" \
      $round [llength $pins] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [dict size $early] [dict size $late]]
    set changed 0
    foreach {drivers from to} [list $early {L SL} {R L} $late {R L} {L SL}] {
      dict for {name cell} $drivers {
        set master [get_property $cell ref_name]
        foreach old $from new $to {
          if {[regexp "^(.*_ASAP7_75t_)$old\$" $master -> stem] && [get_lib_cells -quiet */$stem$new] ne ""} {
            replace_cell $cell $stem$new
            puts $file "  $name $master -> $stem$new"
            incr changed
            break
          }
        }
      }
    }
    if {!$changed} {
      break
    }
    incr swaps $changed
  }
  close $file
  puts "port register trim: $swaps swaps"
}

# The ring after the ECO's reroute
# The taps' steps are chosen before the reroute, by the lack of each tap
# against the latest, and the tiles' delay buffers by the stops' moves
# that those steps predict. After the reroute the taps' buffers then took
# flavours towards a target that had itself moved: in a development ECO
# the stops of rows 0 and 1 came out 37 ps later where 30 were predicted,
# and tiles 1 and 15 read 32.4 ps at SS by flat timing, every other tile
# 14.7 ps at most. So the taps' buffers, the stops' clock cells and the
# tiles' own clock cells take, in two passes, the flavours that leave the
# worst ring register pair of the tiles that they clock smallest; a tap's
# buffer only among the flavours that keep its registers within
# tap_tolerance of the taps' target, so that the top's register tree keeps
# its balance.

# The tiles that use a stop's registers: tile s injects into stop s and
# tile s + 1 picks from it; tile 0 picks from stop 16
proc stop_tiles {stop} {
  set tiles {}
  if {$stop < 16} {
    lappend tiles $stop
  }
  if {$stop == 16} {
    lappend tiles 0
  } elseif {$stop + 1 < 16} {
    lappend tiles [expr {$stop + 1}]
  }
  return $tiles
}

proc ring_error {tiles pairs offsets} {
  set worst 0.0
  foreach index $tiles {
    set worst [expr {max($worst, [tile_pair_error $index [lindex $pairs $index] $offsets 0.0])}]
  }
  return $worst
}

# A tap flavour that moves the tap's registers off the target by more than
# the tolerance ranks behind every flavour that does not
proc tap_ring_error {pins target tolerance tiles pairs offsets} {
  set off [expr {abs([mean_arrival $pins arrival_max_rise] - $target)}]
  if {$off > $tolerance} {
    return [expr {1000.0 + $off}]
  }
  return [ring_error $tiles $pairs $offsets]
}

proc trim_ring_clocks {report taps tap_tolerance} {
  lassign [tile_balance_setup] insertion offsets neighbours pairs
  set tiles_of_tap [dict create]
  dict for {stop tap} [stop_taps] {
    foreach index [stop_tiles $stop] {
      if {![dict exists $tiles_of_tap $tap] || $index ni [dict get $tiles_of_tap $tap]} {
        dict lappend tiles_of_tap $tap $index
      }
    }
  }
  set before [ring_error {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $pairs $offsets]
  set cells {}
  foreach pass {1 2} {
    dict for {tap info} $taps {
      lassign $info buffer pins target
      if {![dict exists $tiles_of_tap $tap]} {
        continue
      }
      swap_to_best_flavor [list $buffer] \
        [list tap_ring_error $pins $target $tap_tolerance [dict get $tiles_of_tap $tap] $pairs $offsets] 0
      lappend cells $buffer
    }
    for {set stop 0} {$stop <= 16} {incr stop} {
      foreach unit [stop_clock_units $stop] {
        swap_to_best_flavor $unit [list ring_error [stop_tiles $stop] $pairs $offsets] 0
        lappend cells {*}$unit
      }
    }
    for {set index 0} {$index < 16} {incr index} {
      trim_tile_flavors $index [lindex $pairs $index] $offsets 0.0 0
    }
  }
  set after [ring_error {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $pairs $offsets]
  set file [open $report w]
  puts $file "Ring trim after the ECO's reroute, extracted parasitics, derates lifted (ps)"
  puts $file [format "worst ring register pair %.1f before, %.1f after" $before $after]
  dict for {tap info} $taps {
    lassign $info buffer pins target
    puts $file [format "%-36s %-28s %+8.1f from the taps' target" $tap [get_property [get_cells $buffer] ref_name] \
      [expr {[mean_arrival $pins arrival_max_rise] - $target}]]
  }
  close $file
  puts [format "ring trim: worst ring register pair %.1f ps before, %.1f ps after" $before $after]
}
