# Clock insertion delay and skew of one level, one corner a session
#   openroad -no_init -exit scripts/check_clock_tree.tcl
#   (CLOCK_LEVEL tile or cluster, CLOCK_DB, CLOCK_CORNER, CLOCK_SPEF or none, CLOCK_TILE_VIEW at the cluster,
#    CLOCK_NETLIST to read the level's netlist in place of the database)

set ring_skew_limit_ps 30.0
foreach name {CLOCK_LEVEL CLOCK_DB CLOCK_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "clock tree: FAIL, $name is not set"
    exit 1
  }
}
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set verdict "clock tree $level $corner"
set failures {}

proc fail_now {message} {
  puts "$::verdict: FAIL, $message"
  exit 1
}

proc miss {item message} {
  lappend ::failures $item
  puts [format "FAIL  %-18s %s" $item $message]
}

proc pass {item message} {
  puts [format "PASS  %-18s %s" $item $message]
}

if {$level ni {tile cluster}} {
  fail_now "CLOCK_LEVEL is tile or cluster, not $level"
}
set design rxbf_$level
set database $::env(CLOCK_DB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach path [concat $database $spef] {
  if {![file isfile $path]} {
    fail_now "no file $path"
  }
}

# Cells and the tile view of the corner
set ::env(CORNERS) $corner
if {[catch {source flow/platform.tcl} message]} {
  fail_now "cannot read the kit: $message"
}
if {$level eq "cluster"} {
  set view [expr {[info exists ::env(CLOCK_TILE_VIEW)] ? $::env(CLOCK_TILE_VIEW) : ""}]
  if {![file isfile $view]} {
    fail_now "no tile view $view"
  }
  read_liberty $view
}
# Netlist or database
# Sign-off's parasitics name the nets behind the kept modules' clock gates
# with a slash, which the database's escaped names do not match (STA-1650),
# so with extracted parasitics the check reads the netlist that sign-off
# wrote beside them.
set netlist [expr {[info exists ::env(CLOCK_NETLIST)] ? $::env(CLOCK_NETLIST) : ""}]
if {$netlist ne ""} {
  if {![file isfile $netlist]} {
    fail_now "no file $netlist"
  }
  # The tile's abstract, from the folder of its timing view, gives the
  # database its master.
  if {$level eq "cluster" && [catch {read_lef [file dirname $view]/rxbf_tile.lef} message]} {
    fail_now "cannot read the tile's abstract beside $view: $message"
  }
  if {[catch {read_verilog $netlist; link_design $design} message]} {
    fail_now "cannot link $design from $netlist: $message"
  }
  puts "netlist $netlist"
} else {
  read_db $database
}
if {[[ord::get_db_block] getName] ne $design} {
  fail_now "$database holds [[ord::get_db_block] getName], not $design"
}

# Parasitics, extracted or estimated from placement
set_parasitics_model
if {$spef ne ""} {
  utl::redirectStringBegin
  set status [catch {read_spef $spef} message]
  set read [utl::redirectStringEnd]
  if {$status || [regexp -nocase {warning[^\n]*not found[^\n]*} $read message]} {
    fail_now "the parasitics do not fit $database: $message"
  }
  puts "parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement (no SPEF given)"
}

# Built tree
# A register clocked straight from a clock port means that no tree was built.
set unbuilt {}
foreach port [get_ports -quiet {clk cfg_clk}] {
  set sinks 0
  foreach pin [get_fanout -from $port -pin_levels 1 -flat] {
    if {[get_property $pin is_register_clock]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend unbuilt "[get_full_name $port] drives $sinks register clock pins"
  }
}
if {[llength $unbuilt]} {
  fail_now "no built clock tree: [join $unbuilt {, }]"
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
foreach clock [get_clocks *] {
  if {![get_property $clock is_propagated]} {
    fail_now "[get_full_name $clock] is not propagated"
  }
}

# Latency of each register at its active edge, midway between early and late
# A flop takes the rising edge. A lockup latch (DLL) opens on the falling
# edge, whose arrival counts less half the period, the fall's place in the
# clock's waveform.
proc latency {pin} {
  set edge rise
  set shift 0.0
  if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
      fail_now "no clock reaches [get_full_name $pin]"
    }
    set edge fall
    set shift [expr {[get_property $clock period] / 2.0}]
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail_now "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 - $shift}]
}

# Insertion delay and skew of the level's own registers
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rxbf_tile"} {
      continue
    }
    lappend times [latency $pin]
  }
  if {![llength $times]} {
    fail_now "$name reaches no register"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [lindex $times 0]
  set high [lindex $times end]
  pass "$name tree" [format "%d registers, insertion delay %.1f ps (%.1f to %.1f), skew %.1f ps" \
    [llength $times] $mean $low $high [expr {$high - $low}]]
  puts "FIGURE ${level}_${name}_insertion_ps [format %.1f $mean]"
  puts "FIGURE ${level}_${name}_skew_ps [format %.1f [expr {$high - $low}]]"
}

# Tile clock pins against the stops
# The tile view states the earliest and latest register of the whole tile
# as the min and max clock tree path of its clk pin. The arrivals at the
# tile's ring port registers are written beside the view, and the top must
# deliver the clock to each tile pin ahead of the stops on both ring paths
# of the tile by the middle of those arrivals.
proc view_insertion {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
    fail_now "$path has no clk pin"
  }
  set text [string range $text [lindex $found 1] end]
  set pattern {timing_type\s*:\s*TYPE;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.eE]+)"\)}
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      fail_now "$path has no $type on its clk pin"
    }
    lappend paths $value
  }
  return $paths
}

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock] &&
          [get_property [get_cells -of_objects $other] ref_name] ne "rxbf_tile"} {
        lappend found $other
      }
    }
  }
  return $found
}

proc ring_port_figure {path name} {
  if {![file isfile $path]} {
    fail_now "no ring port figures at $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$name (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
    fail_now "$path has no $name"
  }
  return $value
}

if {$level eq "cluster"} {
  lassign [view_insertion $view] earliest latest
  set ring_port [file rootname $view].ring_port
  set ring_earliest [ring_port_figure $ring_port ring_port_arrival_min_ps]
  set ring_latest [ring_port_figure $ring_port ring_port_arrival_max_ps]

  # Each latency here is the middle of a pin's earliest and latest arrival,
  # so the tile's figure is the middle of the view's late and early figures
  set early_low [ring_port_figure $ring_port ring_port_early_arrival_min_ps]
  set early_high [ring_port_figure $ring_port ring_port_early_arrival_max_ps]
  set tile_insertion [expr {($ring_earliest + $ring_latest + $early_low + $early_high) / 4.0}]
  puts [format "tile view  %s, clock tree path %.1f to %.1f ps, ring port registers %.1f to %.1f ps, insertion %.1f ps" \
    $view $earliest $latest $ring_earliest $ring_latest $tile_insertion]
  set worst 0.0
  for {set tile 0} {$tile < 16} {incr tile} {
    set stops [register_clock_pins [concat \
      [get_fanin -to [get_pins "u_tile_$tile/ring_in\[*\]"] -startpoints_only -flat] \
      [get_fanout -from [get_pins "u_tile_$tile/ring_out\[*\]"] -endpoints_only -flat]]]
    if {![llength $stops]} {
      fail_now "no stop register on the ring paths of u_tile_$tile"
    }
    set registers [lmap pin $stops {latency $pin}]
    set tile_registers [expr {[latency [get_pins u_tile_$tile/clk]] + $tile_insertion}]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set skew [expr {max(abs($high - $tile_registers), abs($tile_registers - $low))}]
    set message [format "stops %.1f to %.1f ps, tile registers %.1f ps, skew %.1f ps (at most %.0f ps)" \
      $low $high $tile_registers $skew $ring_skew_limit_ps]
    if {$skew > $ring_skew_limit_ps} {
      miss tile-pins-$tile $message
    } else {
      pass tile-pins-$tile $message
    }
    set worst [expr {max($worst, $skew)}]
  }
  puts "FIGURE cluster_tile_pin_skew_ps [format %.1f $worst]"
}

if {[llength $failures]} {
  puts "$verdict: FAIL [join $failures]"
  exit 1
}
puts "$verdict: PASS"
