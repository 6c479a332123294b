# Clock trees of the cluster, the tile clock pins balanced against the stops, then setup and hold repair

source flow/backend_common.tcl
open_stage $out/4_place.odb 0
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/cluster_tile_clock.tcl

# Scan enable tree
source flow/cluster_scan_enable.tcl
build_scan_enable_tree scan_en 96 60 $reports/scan_enable.rpt
estimate_parasitics -placement

# Tiles by index
set tiles {}
for {set index 0} {$index < 16} {incr index} {
  set inst [$block findInst u_tile_$index]
  if {$inst eq "NULL"} {
    error "no instance u_tile_$index"
  }
  lappend tiles $inst
}

# Tile insertion delay from the views
set insertion [read_tile_insertion $::env(TILE_VIEWS) $corners]

# Tile clock pins off the clk net
# Left on it, the tree builder gives the tiles a macro tree of their own and
# balances it against the registers with hundreds of delay buffers, clocking
# the tiles up to 1 ns apart. The pins get a branch of their own instead,
# once the register tree stands.
set clock_net [[$block findBTerm clk] getNet]
foreach inst $tiles {
  [$inst findITerm clk] disconnect
}

# Register trees of clk and cfg_clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $reports/cts.rpt
detailed_placement

# Registers left on a branch of the tree
# The tree builder can leave a register on a branch net that otherwise
# feeds leaf buffers. On cluster-route-5 one beam output register hung
# 63 um from the BUFx12f of such a branch, and its clock pin slewed 71.3 ps
# at TT against the limit of 60. A register more than 30 um from the driver
# of its branch moves to the leaf net of the same tree whose buffer stands
# nearest to it.
proc location_um {inst} {
  global dbu
  return [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
}
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
    dict lappend leaf_drivers $root $inst
  }
}
set stray_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_\d+_\d+__leaf_(.+)$} [$net getName] -> root]} {
    continue
  }
  if {![dict exists $leaf_drivers $root]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set feeds_leaves 0
  foreach iterm [$net getITerms] {
    if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set feeds_leaves 1
    }
  }
  if {!$feeds_leaves} {
    continue
  }
  lassign [location_um [$driver getInst]] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [location_um $inst] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 30.0} {
      continue
    }
    set nearest ""
    foreach leaf [dict get $leaf_drivers $root] {
      lassign [location_um $leaf] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "clock of %s moved from branch %s to leaf %s, %.1f um away" [$inst getName] [$net getName] \
      [$nearest getName] $nearest_distance]
    incr stray_moves
  }
}
puts "registers moved off tree branches: $stray_moves"

# A small tree for each stop
# The tree builder spread the registers of one stop over up to 50 ps, which
# came straight into the ring skew, and it refuses a clock net that already
# holds a buffer. After the tree, each stop's registers move onto the leaf
# net that drove most of them and get a tree of their own: bands of at most
# 30 registers along the stop, a buffer at the centre of each, all fed by a
# buffer at the centre of the stop. One buffer for the whole stop spread its
# registers over 29 ps at global route. A leaf buffer left without loads
# keeps its place with an open output, as the tree builder's dummy loads do.
proc pins_centre {pins} {
  global dbu
  set xs {}
  set ys {}
  foreach pin $pins {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    lappend xs [lindex $location 0]
    lappend ys [lindex $location 1]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

set idle_nets {}
set stop_fronts {}
set stop_bands 0
for {set index 0} {$index <= 16} {incr index} {
  set pins [stop_clock_pins $index]
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  set feed_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne $feed_net} {
      $iterm disconnect
      $iterm connect $feed_net
      dict set idle_nets [$net getName] $net
    }
  }

  # Bands by height
  set keyed [lmap pin $pins {list [lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 1] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set bands [expr {([llength $sorted] + 29) / 30}]
  set size [expr {([llength $sorted] + $bands - 1) / $bands}]
  set leaf_inputs {}
  for {set band 0} {$band < $bands} {incr band} {
    set band_pins [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set leaf [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $band_pins -location [pins_centre $band_pins] \
      -buffer_name stop_leaf_${index}_$band -net_name stop_leaf_${index}_${band}_net]
    lappend leaf_inputs [get_pins [get_full_name $leaf]/A]
    incr stop_bands
  }
  set front [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $leaf_inputs -location [pins_centre $pins] \
    -buffer_name stop_clock_$index -net_name stop_clock_${index}_net]
  lappend stop_fronts [get_full_name $front]
}
set idle_buffers 0
dict for {name net} $idle_nets {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    incr idle_buffers
  }
}
puts "stop clock trees: 17 with $stop_bands bands, leaf buffers left idle: $idle_buffers"
detailed_placement
estimate_parasitics -placement

# Tap of the tile branch
# The trunk from the clk pin runs through single buffers down to the first
# net that branches. The tile branch starts there, so the stops and the
# tiles share the trunk and its variation.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}
set tap $clock_net
while {[llength [set loads [net_loads $tap]]] == 1} {
  set driver [[lindex $loads 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set tap [[$driver findITerm Y] getNet]
}
puts "tile branch tap: net [$tap getName], [llength [net_loads $tap]] loads"

# Tile branch
# A binary tree down the central lane of the spine, from the middle of the
# columns to each pair of rows, each row and each tile pin, so every tile
# sees the same buffers and the same wire. Rows pair tiles r and 15-r.
set spine_left [[[lindex $tiles 0] getBBox] xMax]
set spine_right [[[lindex $tiles 15] getBBox] xMin]
set lane_x [expr {($spine_left + $spine_right) / 2.0 / $dbu}]
set pin_y {}
foreach inst $tiles {
  set box [[$inst findITerm clk] getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
foreach inst $tiles {
  [$inst findITerm clk] connect $tap
}
estimate_parasitics -placement

# insert_buffer appends a number to each name that it is given. A buffer
# and its net take different stems, because Verilog readers refuse a net
# and a cell of one name.
proc branch_buffer {name tile_indices x} {
  global pin_y
  set pins {}
  set y 0.0
  foreach index $tile_indices {
    lappend pins [get_pins u_tile_$index/clk]
    set y [expr {$y + [lindex $pin_y $index] / [llength $tile_indices]}]
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]
}

set rows {}
for {set row 0} {$row < 8} {incr row} {
  lappend rows [list $row [expr {15 - $row}]]
}
set branch_root [branch_buffer tile_clock_root [concat {*}$rows] $lane_x]
for {set half 0} {$half < 2} {incr half} {
  branch_buffer tile_clock_half_$half [concat {*}[lrange $rows [expr {4 * $half}] [expr {4 * $half + 3}]]] $lane_x
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  branch_buffer tile_clock_quarter_$quarter [concat {*}[lrange $rows [expr {2 * $quarter}] [expr {2 * $quarter + 1}]]] \
    $lane_x
}
set tile_buffers {}
for {set index 0} {$index < 16} {incr index} {
  set side [expr {$index < 8 ? -0.5 : 0.5}]
  lappend tile_buffers [branch_buffer tile_clock_$index [list $index] [expr {$lane_x + $side}]]
}
detailed_placement

# Arrivals without derates
# The tiles are balanced on nominal delays, which is how the view states
# their insertion delay.
set neighbours [tile_neighbour_pins]
unset_timing_derate
estimate_parasitics -placement

# Stops against each other
# The tree builder leaves its sinks up to 60 ps apart, and each tile sits
# between two stops, so a stop that is early against the latest gets a
# buffer in front of its own, round by round. The target stays that of the
# first round, since a stop that overshoots would otherwise drag the rest.
set stop_steps 0
set stop_target 0.0
for {set index 0} {$index <= 16} {incr index} {
  set stop_target [expr {max($stop_target, [mean_arrival [stop_clock_pins $index] arrival_max_rise])}]
}
for {set round 1} {$round <= 12} {incr round} {
  set added 0
  set means [lmap index [lsearch -all [lrepeat 17 0] 0] {mean_arrival [stop_clock_pins $index] arrival_max_rise}]
  puts [format "stop balance round %d: stops %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $stop_target]
  for {set index 0} {$index <= 16} {incr index} {
    if {$stop_target - [lindex $means $index] > 9.0} {
      set buffer [delay_in_front [lindex $stop_fronts $index] stop_balance_$index]
      estimate_parasitics -placement
      pick_flavor $buffer [list stop_error $index $stop_target] -placement
      lset stop_fronts $index $buffer
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr stop_steps $added
  estimate_parasitics -placement
}
puts "stop delay steps $stop_steps"

# Delay on the register side while a tile is late
# Each step puts one more buffer between the tap and every register load,
# so the stops move later together and the tile branch keeps its place.
set register_loads [lmap iterm [net_loads $tap] {
  if {[[$iterm getInst] getName] eq $branch_root} continue
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set tap_location [list $lane_x [lindex $pin_y 0]]
foreach iterm [$tap getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set box [[$iterm getInst] getBBox]
    set tap_location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
set register_steps 0
while 1 {
  set late 0.0
  foreach row [tile_skews $neighbours $insertion] {
    set late [expr {max($late, [lindex $row 0 2])}]
  }
  if {$late <= 5.0} {
    break
  }
  if {[incr register_steps] > 20} {
    error [format "tiles still %.1f ps late after 20 register delay steps" $late]
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $register_loads -location $tap_location \
    -buffer_name tile_balance_register -net_name tile_balance_register_net]
  set register_loads [list [get_pins [get_full_name $buffer]/A]]
  estimate_parasitics -placement
}

# Delay on the tile side while a tile is early
set tile_steps 0
for {set round 1} {$round <= 20} {incr round} {
  set added 0
  set skews [tile_skews $neighbours $insertion]
  for {set index 0} {$index < 16} {incr index} {
    if {[lindex $skews $index 0 2] < -9.0} {
      set buffer [delay_in_front [lindex $tile_buffers $index] tile_balance_$index]
      estimate_parasitics -placement
      pick_flavor $buffer [list tile_error $index $neighbours $insertion] -placement
      lset tile_buffers $index $buffer
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr tile_steps $added
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Tile balance report
set worst [report_tile_skews $reports/cts_tiles.rpt \
  "Tile clock pins against their stops after the tree, placement parasitics (ps)" $neighbours $insertion]
puts "register delay steps $register_steps, tile delay steps $tile_steps"
report_stop_spread $reports/cts_stops.rpt "Stop registers after the tree, placement parasitics (ps)"
if {$worst > 30.0} {
  error [format "stop to tile skew %.1f ps is over 30 ps" $worst]
}

# cfg_clk tree in the north strip
# Its registers sit at the east end of the north strip, and no buffer of
# its tree may stand lower than the top edge of the tile columns.
set north_base 0
foreach inst $tiles {
  set north_base [expr {max($north_base, [[$inst getBBox] yMax])}]
}
set pending [list [[$block findBTerm cfg_clk] getNet]]
set cfg_cells 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    incr cfg_cells
    if {[lindex [$inst getLocation] 1] < $north_base} {
      error "cfg_clk reaches [$inst getName] below the north strip"
    }
    # The tree builder's dummy loads are buffers with an open output.
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}
puts "cfg_clk: $cfg_cells cells, all in the north strip"

# Port budgets follow the tree
# The SDC measures the mean clock arrival at the registers only once the
# tree is built, so it is read again here, derates included.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew_before_repair.rpt

# Setup repair at SS, then hold at FF
# Both keep a margin, because detailed routing and extraction moved the
# gated branches of the tree by up to 17 ps against the free ones.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -placement

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Summary over both corners, setup from SS and hold from FF
report_tree $reports/cts_skew.rpt
report_slack_summary
report_design_area

write_db $out/5_1_cts.odb
