# Clock arrival at the tiles against their stops, for the cluster's back-end stages

# Tile insertion delay from a view
# The view gives the earliest and the latest register of the tile as the
# min and max clock tree path of its clk pin. We balance to the middle of
# the two, where the ring port registers of a balanced tile tree sit.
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

proc read_tile_insertion {views corners} {
  set insertion {}
  foreach corner $corners {
    lassign [view_insertion $views/rxbf_tile_$corner.lib] early late
    dict set insertion $corner [expr {($early + $late) / 2.0}]
    puts [format "tile view %s: clock tree path %.1f to %.1f ps, balanced to %.1f ps" $corner $early $late \
      [dict get $insertion $corner]]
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

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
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
