# Clock arrival at the tiles against their stops, for the cluster's back-end stages

# Tile insertion delay from a view
# The view gives the earliest and the latest register of the tile as the
# min and max clock tree path of its clk pin, for the report only.
proc view_insertion {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$path has no clk pin"
  }
  set text [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text]
    if {$at < 0 || ![regexp -start $at {cell_rise[^\{]*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      error "$path has no $type on its clk pin"
    }
    lappend delays $value
  }
  return $delays
}

# A figure of the tile's ring port registers, written beside the view
proc ring_port_figure {path name} {
  if {![file isfile $path]} {
    error "no ring port figures at $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$name (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
    error "$path has no $name"
  }
  return $value
}

# We balance each tile to the middle of the clock arrivals at its ring port
# registers, which send to and take from the stops. Their arrivals spread
# over some 20 ps with most of them at the early end, so the middle, not
# the mean, keeps the earliest and the latest within the ring skew.
# tile_skews measures the slow corner (the first) at its latest arrivals and
# the fast corner (the last) at its earliest, so each corner takes the tile's
# figures from the same arrivals. The latest run some 6% longer inside the
# tile and left the tiles early at FF.
proc read_tile_insertion {views corners} {
  set insertion {}
  foreach corner $corners {
    lassign [view_insertion $views/rxbf_tile_$corner.lib] early late
    set figures ring_port_arrival
    set arrivals latest
    if {$corner eq [lindex $corners end]} {
      set figures ring_port_early_arrival
      set arrivals earliest
    }
    set path $views/rxbf_tile_$corner.ring_port
    set ring_port [expr {([ring_port_figure $path ${figures}_min_ps] + [ring_port_figure $path ${figures}_max_ps]) / 2.0}]
    dict set insertion $corner $ring_port
    puts [format "tile view %s: clock tree path %.1f to %.1f ps, ring port registers at %.1f ps (%s arrivals)" \
      $corner $early $late $ring_port $arrivals]
  }
  return $insertion
}

# Stop registers beside each tile
# Tile k picks words from stop k-1 and injects into stop k, with stop 16
# before stop 0.
proc stop_clock_pins {index} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_stop_$index/* $name] || [string match u_stop_$index.* $name]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no registers in stop $index"
  }
  return $pins
}

proc tile_neighbour_pins {} {
  set neighbours {}
  for {set index 0} {$index < 16} {incr index} {
    set previous [expr {$index == 0 ? 16 : $index - 1}]
    lappend neighbours [concat [stop_clock_pins $index] [stop_clock_pins $previous]]
  }
  return $neighbours
}

# Clock arrival at a register's active edge
# A flop takes the rising edge. A lockup latch (DLL) opens on the falling
# edge, which is its arrival less half the period, the fall's place in the
# clock's waveform. At SS the fall reaches the top's registers 27 to 47 ps
# after the rise, the more the more BUFx4 stand on the way, so a latch
# balanced on its rise opens that much after the flops around it.
proc register_arrival {pin property} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match DLL* $master]} {
    return [get_property $pin $property]
  }
  set clock [lindex [get_property $pin clocks] 0]
  if {$clock eq ""} {
    error "no clock reaches [get_full_name $pin]"
  }
  set fall [get_property $pin [string map {_rise _fall} $property]]
  return [expr {$fall - [get_property $clock period] / 2.0}]
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [register_arrival $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Skew of each tile against its stops, one row a tile
# Called with the derates lifted, so the latest arrival in a session is the
# slow corner's and the earliest the fast corner's, both nominal, as the
# view states the tile's insertion. Each entry is the stops' mean arrival,
# the tile pin's arrival and the tile's lead over the stops (positive when
# the tile registers are clocked late).
proc tile_skews {neighbours insertion} {
  set slow [lindex [dict keys $insertion] 0]
  set fast [lindex [dict keys $insertion] end]
  set skews {}
  for {set index 0} {$index < 16} {incr index} {
    set row {}
    foreach corner [list $slow $fast] property {arrival_max_rise arrival_min_rise} {
      set stops [mean_arrival [lindex $neighbours $index] $property]
      set pin [get_property [get_pins u_tile_$index/clk] $property]
      lappend row [list $stops $pin [expr {$pin + [dict get $insertion $corner] - $stops}]]
    }
    lappend skews $row
  }
  return $skews
}

# Table of the skews, returning the worst
proc report_tile_skews {path title neighbours insertion} {
  set corners [dict keys $insertion]
  set report [open $path w]
  puts $report $title
  puts $report [format "tile insertion from the view: %s" \
    [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $insertion $corner]}] ", "]]
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  puts $report [format "%-5s %10s %10s %10s   %10s %10s %10s" tile "stops $slow" "pin $slow" "skew $slow" \
    "stops $fast" "pin $fast" "skew $fast"]
  set worst 0.0
  set index 0
  foreach row [tile_skews $neighbours $insertion] {
    lassign $row slow_row fast_row
    puts $report [format "%-5d %10.1f %10.1f %+10.1f   %10.1f %10.1f %+10.1f" $index {*}$slow_row {*}$fast_row]
    set worst [expr {max($worst, abs([lindex $slow_row 2]), abs([lindex $fast_row 2]))}]
    incr index
  }
  puts $report [format "worst stop to tile skew %.1f ps" $worst]
  close $report
  puts [format "%s: worst stop to tile skew %.1f ps" $title $worst]
  return $worst
}

# Spread of each stop's register clock arrivals, at the slow and fast
# corners, with the derates lifted
proc report_stop_spread {path title} {
  set report [open $path w]
  puts $report $title
  puts $report [format "%-5s %9s %9s %9s   %9s %9s %9s" stop "mean max" "earliest" "latest" "mean min" "earliest" "latest"]
  set worst 0.0
  for {set index 0} {$index <= 16} {incr index} {
    set row [list $index]
    foreach property {arrival_max_rise arrival_min_rise} {
      set arrivals [lmap pin [stop_clock_pins $index] {get_property $pin $property}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      lappend row [mean_arrival [stop_clock_pins $index] $property] $earliest $latest
      set worst [expr {max($worst, $latest - $earliest)}]
    }
    puts $report [format "%-5d %9.1f %9.1f %9.1f   %9.1f %9.1f %9.1f" {*}$row]
  }
  puts $report [format "widest stop spread %.1f ps" $worst]
  close $report
  puts [format "%s: widest stop spread %.1f ps" $title $worst]
  return $worst
}

# A delay buffer in front of a clock buffer, placed beside it so that
# legalization moves it little
proc delay_in_front {front name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [[sta::sta_to_db_inst [get_cells $front]] getLocation]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $front/A] \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]
}

proc stop_error {index target} {
  return [expr {abs($target - [mean_arrival [stop_clock_pins $index] arrival_max_rise])}]
}

# The worse of the two corners, since a flavour moves them apart
proc tile_error {index neighbours insertion} {
  set row [lindex [tile_skews $neighbours $insertion] $index]
  return [expr {max(abs([lindex $row 0 2]), abs([lindex $row 1 2]))}]
}

# The buffer that drives a tile's clk pin
proc tile_front {index} {
  set net [[[ord::get_db_block] findInst u_tile_$index] findITerm clk]
  return [[[[$net getNet] getFirstOutput] getInst] getName]
}

# Delay buffers in front of a tile's branch buffer, from the tile upwards
proc tile_delay_chain {index} {
  set chain {}
  set name [tile_front $index]
  while {1} {
    set inst [[ord::get_db_block] findInst $name]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {![string match tile_*balance_* $name]} {
      break
    }
    lappend chain $name
  }
  return $chain
}

# Ring register pairs
# The flat check measures the ring skew on each pair of a tile register at
# a ring pin and a stop register at the pin's other end, and the worst pair
# of a tile stands for it. The ring_inject register alone meets all 80
# registers of its stop, which spread over several leaves, and the tile's
# ring port registers spread over some 20 ps, so a tile balanced on the
# middle of its registers against the mean of its stops can still leave
# one pair well off: 30.8 ps at SS on tile 6 in release-6, against 13.9 ps
# on the means. The procedures below balance the pairs themselves.

# Arrivals of the register behind each ring pin of the tile, from the
# figures beside the view: the latest for the slow corner and the earliest
# for the fast one, as read_tile_insertion takes them. One dict a corner,
# from pin name to the list of its registers' arrivals.
proc read_ring_pins {views corners} {
  set offsets [dict create]
  foreach corner $corners {
    set path $views/rxbf_tile_$corner.ring_port
    set count [ring_port_figure $path ring_pins]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set column 3
    if {$corner eq [lindex $corners end]} {
      set column 4
    }
    set pins [dict create]
    foreach line $lines {
      if {[lindex $line 0] ne "ring_pin"} {
        continue
      }
      set value [lindex $line $column]
      if {[llength $line] != 5 || ![string is double -strict $value]} {
        error "$path: unparsed line: $line"
      }
      dict lappend pins [lindex $line 1] $value
    }
    if {[dict size $pins] != $count || $count == 0} {
      error "$path: [dict size $pins] ring pins with registers, ring_pins states $count"
    }
    dict set offsets $corner $pins
  }
  return $offsets
}

proc register_clock {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# The pairs of one tile: a list of the tile's pin name and the clock pin of
# the cluster register at its other end, found as the flat check finds
# them, from the timer's worst path to each endpoint through the pin. A
# ring_in pin tied off at the cluster has no pair.
proc tile_ring_pairs {index} {
  set prefix u_tile_$index/
  set pairs {}
  set outputs [concat [get_pins "${prefix}ring_out\[*\]"] [get_pins ${prefix}ring_inject]]
  foreach pin $outputs {
    set name [string range [get_full_name $pin] [string length $prefix] end]
    set captures {}
    foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend captures [get_cells -of_objects [$end pin]]
    }
    foreach cell $captures {
      set clock [register_clock $cell]
      if {$clock ne ""} {
        lappend pairs $name $clock
      }
    }
  }
  foreach pin [get_pins "${prefix}ring_in\[*\]"] {
    set name [string range [get_full_name $pin] [string length $prefix] end]
    set launches {}
    foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 10 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach path_pin [[$end path] pins] {
        if {[get_property $path_pin is_register_clock]} {
          lappend launches $path_pin
          break
        }
      }
    }
    lappend pairs {*}[concat {*}[lmap clock $launches {list $name $clock}]]
  }
  if {![llength $pairs]} {
    error "no ring register pairs at u_tile_$index"
  }
  return $pairs
}

proc ring_pairs {} {
  set all {}
  for {set index 0} {$index < 16} {incr index} {
    lappend all [tile_ring_pairs $index]
  }
  return $all
}

# What a balance of the tiles reads, as a list: the views' insertion
# figures, their ring pin figures, the stops beside each tile and the ring
# register pairs. The derates are lifted after, since the pairs are found
# on derated timing, as the flat check finds them.
proc tile_balance_setup {} {
  global corners
  set setup [list [read_tile_insertion $::env(TILE_VIEWS) $corners] [read_ring_pins $::env(TILE_VIEWS) $corners] \
    [tile_neighbour_pins] [ring_pairs]]
  unset_timing_derate
  return $setup
}

# Range of one tile's pair skews, at the slow corner's latest and the fast
# corner's earliest arrivals, with the derates lifted. pin_shift moves the
# tile's clock pin at the two corners, and stop_shift, a dict from stop
# index to its two shifts, moves that stop's registers. Returns, for each
# corner, the smallest and the largest skew of its pairs (positive where
# the tile register is clocked later than the cluster register).
proc tile_pair_range {index pairs offsets {pin_shift {0.0 0.0}} {stop_shift {}}} {
  set corners [dict keys $offsets]
  set range {}
  foreach corner [list [lindex $corners 0] [lindex $corners end]] property {arrival_max_rise arrival_min_rise} \
      shift $pin_shift position {0 1} {
    set pin [expr {[get_property [get_pins u_tile_$index/clk] $property] + $shift}]
    set pins [dict get $offsets $corner]
    set low ""
    set high ""
    foreach {name clock} $pairs {
      if {![dict exists $pins $name]} {
        error "the tile view has no register figure for ring pin $name"
      }
      set register [get_property $clock $property]
      if {[dict size $stop_shift] && [regexp {^u_stop_(\d+)[./]} [get_full_name $clock] -> stop]
          && [dict exists $stop_shift $stop]} {
        set register [expr {$register + [lindex [dict get $stop_shift $stop] $position]}]
      }
      foreach offset [dict get $pins $name] {
        set skew [expr {$pin + $offset - $register}]
        if {$low eq "" || $skew < $low} {
          set low $skew
        }
        if {$high eq "" || $skew > $high} {
          set high $skew
        }
      }
    }
    lappend range $low $high
  }
  return $range
}

# Worst pair of one tile, from its range. Returns the worst absolute skew
# and, for each corner, the signed skew of its worst pair.
proc tile_pair_skew {index pairs offsets {pin_shift {0.0 0.0}} {stop_shift {}}} {
  set worst 0.0
  set signed {}
  foreach {low high} [tile_pair_range $index $pairs $offsets $pin_shift $stop_shift] {
    set corner_signed [expr {abs($high) >= abs($low) ? $high : $low}]
    set worst [expr {max($worst, abs($corner_signed))}]
    lappend signed $corner_signed
  }
  return [list $worst {*}$signed]
}

# Middle of a tile's pair skews at the slow corner, where a delay buffer
# moves it most: negative where the tile is early on its pairs
proc tile_pair_centre {index pairs offsets} {
  lassign [tile_pair_range $index $pairs $offsets] low high
  return [expr {($low + $high) / 2.0}]
}

# Worst pair of a tile judged as if the tile were clocked bias ps later at
# both corners, so that of two balances the one that leaves the tile a
# little early wins: the ECO can add a delay buffer in front of a tile,
# while its flavour swaps take back only a few ps.
proc tile_pair_error {index pairs offsets bias} {
  return [lindex [tile_pair_skew $index $pairs $offsets [list $bias $bias]] 0]
}

# Table of the worst pair of each tile, returning the worst
proc report_pair_skews {path title pairs offsets} {
  set corners [dict keys $offsets]
  set report [open $path w]
  puts $report $title
  puts $report "Worst tile register against cluster register over the ring pins' pairs, derates lifted (ps),"
  puts $report "positive where the tile register is clocked later"
  puts $report [format "%-5s %7s %12s %12s" tile pairs "worst [lindex $corners 0]" "worst [lindex $corners end]"]
  set worst 0.0
  for {set index 0} {$index < 16} {incr index} {
    lassign [tile_pair_skew $index [lindex $pairs $index] $offsets] tile slow fast
    puts $report [format "%-5d %7d %+12.1f %+12.1f" $index [expr {[llength [lindex $pairs $index]] / 2}] $slow $fast]
    set worst [expr {max($worst, $tile)}]
  }
  puts $report [format "worst ring register pair %.1f ps" $worst]
  close $report
  puts [format "%s: worst ring register pair %.1f ps" $title $worst]
  return $worst
}

# Stops against each other
# A tile meets two stops, so the difference between its stops' arrivals
# widens the range of its pairs by as much, and no delay in front of the
# tile takes it back. The group balance leaves each group up to 9 ps before
# its target and up to some 15 ps after it: stops 0 and 1 lay 20 ps apart
# in a development tree, and tiles 1, 7, 9, 10 and 15 were then 17 ps late
# on one of their pairs at SS and 10 to 14 ps early on another at FF. The
# clock cells of each stop then take the flavours that bring its mean
# arrival nearest the mean of all stops, at the slow corner's latest and
# the fast corner's earliest arrivals together.

# A stop's clock cells, as units that change flavour together: its leaves
# (all of them at once, so that the stop's own spread stays), its front,
# and the chain of single-load buffers in front of that, up to the first
# cell that also drives another stop's or group's clock
proc stop_clock_units {index} {
  set leaves [dict create]
  foreach pin [stop_clock_pins $index] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "stop $index register [get_full_name $pin] has an undriven clock"
    }
    dict set leaves [[$driver getInst] getName] 1
  }
  set units [list [dict keys $leaves]]
  set below [dict keys $leaves]
  set inst [[ord::get_db_block] findInst [lindex $below 0]]
  while 1 {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set loads [lsort [lmap iterm [[$driver getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      [$iterm getInst] getName}]]
    if {$loads ne [lsort $below] || ![regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      break
    }
    lappend units [list [$inst getName]]
    set below [list [$inst getName]]
  }
  return $units
}

proc stop_means {index} {
  set pins [stop_clock_pins $index]
  return [list [mean_arrival $pins arrival_max_rise] [mean_arrival $pins arrival_min_rise]]
}

proc stop_trim_error {index targets} {
  lassign [stop_means $index] slow fast
  return [expr {max(abs($slow - [lindex $targets 0]), abs($fast - [lindex $targets 1]))}]
}

# Cells that change flavour together take the one of L, R and SL that
# leaves the error script's figure smallest, L on a tie. estimated: the
# stage works on estimated parasitics (see swap_master).
proc swap_to_best_flavor {names error_script estimated} {
  set stems {}
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
      error "clock cell $name is $master, without a flavour to swap"
    }
    lappend stems $stem
  }
  set best ""
  foreach flavor {L R SL} {
    foreach name $names stem $stems {
      swap_master [get_cells $name] $stem$flavor $estimated
    }
    set error [uplevel 1 $error_script]
    if {$best eq "" || $error < $best_error - 0.05} {
      set best $flavor
      set best_error $error
    }
  }
  foreach name $names stem $stems {
    swap_master [get_cells $name] $stem$best $estimated
  }
}

# Called with the derates lifted, estimated as for swap_master. Returns the
# number of units swapped.
proc trim_stop_clocks {report title estimated} {
  set stops {}
  for {set index 0} {$index <= 16} {incr index} {
    lappend stops $index [stop_means $index]
  }
  set targets {}
  foreach position {0 1} {
    set sum 0.0
    foreach {index means} $stops {
      set sum [expr {$sum + [lindex $means $position]}]
    }
    lappend targets [expr {$sum / 17.0}]
  }
  set file [open $report w]
  puts $file $title
  puts $file [format "target: mean of the stops, %.1f ps at the slow corner (latest), %.1f ps at the fast (earliest)" \
    {*}$targets]
  puts $file [format "%-5s %9s %9s   %9s %9s   %s" stop "slow" "fast" "slow" "fast" "units swapped"]
  set swaps 0
  foreach {index means} $stops {
    set units [stop_clock_units $index]
    set changed {}
    foreach pass {1 2} {
      foreach unit $units {
        set old [get_property [get_cells [lindex $unit 0]] ref_name]
        swap_to_best_flavor $unit [list stop_trim_error $index $targets] $estimated
        if {[get_property [get_cells [lindex $unit 0]] ref_name] ne $old} {
          dict set changed [lindex $unit 0] 1
        }
      }
    }
    incr swaps [dict size $changed]
    puts $file [format "%-5d %9.1f %9.1f   %9.1f %9.1f   %d of %d" $index {*}$means {*}[stop_means $index] \
      [dict size $changed] [llength $units]]
  }
  close $file
  puts "$title: $swaps units swapped"
  return $swaps
}

# Flavours of a tile's branch buffer and of the delay buffers in front of
# it, by the tile's worst pair judged with bias (see tile_pair_error), in
# two passes from the tile upwards. The branch buffer is built in the L
# flavour, so its R flavour delays a tile by a few ps, less than any added
# buffer, and its SL flavour takes a few ps off a tile that the delay
# buffers leave late. Returns the number of cells whose flavour changed.
proc trim_tile_flavors {index pairs offsets bias estimated} {
  set cells [concat [list [tile_front $index]] [tile_delay_chain $index]]
  set masters [lmap name $cells {get_property [get_cells $name] ref_name}]
  foreach pass {1 2} {
    foreach name $cells {
      swap_to_best_flavor [list $name] [list tile_pair_error $index $pairs $offsets $bias] $estimated
    }
  }
  set changed 0
  foreach name $cells master $masters {
    if {[get_property [get_cells $name] ref_name] ne $master} {
      incr changed
    }
  }
  return $changed
}
