# Clock trees of the cluster: a trunk down the spine, a tap for each tile row and strip, a branch for the tile pins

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

# Tile clock pins off the clk net while the register tree is built
set clock_net [[$block findBTerm clk] getNet]
foreach inst $tiles {
  [$inst findITerm clk] disconnect
}

# cfg_clk tree
# The register port's 94 registers sit at the east end of the north strip,
# and the tree builder serves them well. The clk net is left to the trunk
# below. Long-wire repair stays off here, because it buffers the clk net
# too.
set cfg_net [[$block findBTerm cfg_clk] getNet]
clock_tree_synthesis -clk_nets [$cfg_net getName] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
report_cts -out_file $reports/cts.rpt

# Floorplan figures
# The trunk runs down the central lane of the spine, which the stop
# regions leave open. Row r holds tiles r and 15-r.
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set spine_left [[[lindex $tiles 0] getBBox] xMax]
set spine_right [[[lindex $tiles 15] getBBox] xMin]
set lane_x [um [expr {($spine_left + $spine_right) / 2}]]
set column_top 0
set column_base 1e12
foreach inst $tiles {
  set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  set column_base [expr {min($column_base, [[$inst getBBox] yMin])}]
}
set die [$block getDieArea]
set pin_y {}
foreach inst $tiles {
  set box [[$inst findITerm clk] getBBox]
  lappend pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tap_x [dict create]
set tap_y [dict create north [um [expr {($column_top + [$die yMax]) / 2}]] south [um [expr {([$die yMin] + $column_base) / 2}]]]
for {set row 0} {$row < 8} {incr row} {
  dict set tap_y row_$row [expr {([lindex $pin_y $row] + [lindex $pin_y [expr {15 - $row}]]) / 2.0}]
}

# Register sinks of clk by group
# Each stop is a group, and so is each clock gate with the registers behind
# it. The other registers go to the tap nearest in height, the strips' taps
# taking everything above or below the columns, and so do the lockup
# latches, in groups of their own.
proc tap_of_height {y} {
  global tap_y
  set best ""
  dict for {tap height} $tap_y {
    if {$best eq "" || abs($y - $height) < $best_distance} {
      set best $tap
      set best_distance [expr {abs($y - $height)}]
    }
  }
  return $best
}
proc row_of_stop {index} {
  if {$index == 16} {
    return north
  }
  return row_[expr {$index < 8 ? $index : 15 - $index}]
}

set stop_of [dict create]
for {set index 0} {$index <= 16} {incr index} {
  foreach pin [stop_clock_pins $index] {
    dict set stop_of [sta::sta_to_db_pin $pin] $index
  }
}
set groups [dict create]
set free [dict create]
set lockups [dict create]
set stop_fronts {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin_name $name/[[$iterm getMTerm] getName]
  if {[dict exists $stop_of $iterm]} {
    set index [dict get $stop_of $iterm]
    dict lappend groups stop_$index $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict set groups gate:$name {}
  } elseif {[string match DLL* [[$inst getMaster] getName]]} {
    dict lappend lockups [tap_of_height [lindex [inst_center $inst] 1]] $iterm
  } elseif {[[$inst getMaster] isSequential]} {
    dict lappend free [tap_of_height [lindex [inst_center $inst] 1]] $iterm
  } else {
    error "clk reaches $pin_name, which is neither a register nor a clock gate"
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Leaf buffers in bands of at most 30 registers
# A band follows the longer side of its registers' box, so that its wire
# stays short. Every flop of the cluster then sits exactly three buffers
# below its tap: front, leaf and the register's own clock pin, with a clock
# gate standing in for the front of its group. The lockup latches sit two
# below it (see below).
proc iterm_center {iterm} {
  return [inst_center [$iterm getInst]]
}
proc centre_of {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
proc sorted_along {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [iterm_center $iterm] $axis] [[$iterm getInst] getName] $iterm}]
  return [lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
}
proc chunks {items size} {
  set count [expr {([llength $items] + $size - 1) / $size}]
  set even [expr {([llength $items] + $count - 1) / $count}]
  set parts {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parts [lrange $items [expr {$index * $even}] [expr {($index + 1) * $even - 1}]]
  }
  return $parts
}
proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
proc clock_buffer {name iterms location {cell BUFx12f_ASAP7_75t_L}} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pins $iterms] -location $location \
    -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}
proc leaves {stem iterms} {
  set inputs {}
  set band 0
  foreach part [chunks [sorted_along $iterms] 30] {
    set leaf [clock_buffer ${stem}_leaf_$band $part [centre_of $part]]
    lappend inputs [$leaf findITerm A]
    incr band
  }
  return $inputs
}

# Fronts of the groups
# fronts maps each front, a buffer or a clock gate, to its tap, and
# group_pins keeps the register clock pins of each front for the balance.
set fronts [dict create]
set group_pins [dict create]
dict for {group iterms} $groups {
  if {[string match gate:* $group]} {
    set gate [$block findInst [string range $group 5 end]]
    set gated [net_loads [[$gate findITerm GCLK] getNet]]

    # The synthesised ICGx1 drove its leaves some 40 to 120 ps later than a
    # BUFx12f front, so a gate that fronts a group is taken up to ICGx4.
    replace_cell [get_cells [$gate getName]] ICGx4_ASAP7_75t_R
    set inputs [leaves [regsub -all {\W+} [$gate getName] _]_clock $gated]
    # The gate moves to its registers, so that its own wire to the leaves
    # stays short and the long wire is the tap's (the output FIFO's gates
    # hung behind a long clock wire before)
    lassign [centre_of $inputs] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    dict set fronts [$gate getName] [tap_of_height $y]:gates
    dict set group_pins [$gate getName] [sta_pins $gated]
    continue
  }
  set index [string range $group 5 end]
  set inputs [leaves stop_clock_$index $iterms]
  set front [clock_buffer stop_clock_$index $inputs [centre_of $iterms]]
  dict set fronts [$front getName] [row_of_stop $index]
  dict set group_pins [$front getName] [sta_pins $iterms]
  lappend stop_fronts [$front getName]
}
dict for {tap iterms} $free {
  set part_index 0
  foreach part [chunks [sorted_along $iterms] 90] {
    set inputs [leaves ${tap}_registers_$part_index $part]
    set front [clock_buffer ${tap}_registers_$part_index $inputs [centre_of $part]]
    dict set fronts [$front getName] $tap
    dict set group_pins [$front getName] [sta_pins $part]
    incr part_index
  }
}
# A lockup latch opens on the falling edge, which comes some 40 ps after
# the rising edge at SS (register_arrival). Three buffers below its tap like
# the flops, a latch would open up to 40 ps after the latest flop. Each
# tap's latches hang on a BUFx2 leaf of their own, straight on the tap,
# and the balance below brings their falling edge to the flops' rising
# edge. A leaf serves at most 30 latches; a tap has eight.
dict for {tap iterms} $lockups {
  set part_index 0
  foreach part [chunks [sorted_along $iterms] 30] {
    set front [clock_buffer ${tap}_lockups_$part_index $part [centre_of $part] BUFx2_ASAP7_75t_L]
    dict set fronts [$front getName] $tap
    dict set group_pins [$front getName] [sta_pins $part]
    incr part_index
  }
}

# Taps, quarters and halves of the trunk
# Each quarter serves two rows, the first and last quarters a strip as
# well, and the halves meet at the spine's centre. Neighbouring stops then
# share the trunk down to their quarter or half.
proc front_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}
# A tap whose region holds more than two clock gates gives them a tap of
# their own beside it. The eight ingest gates on the north tap came out
# some 40 ps after the other groups there, and the four output FIFO gates
# 40 ps after the south registers.
dict for {front tap} $fronts {
  if {![string match *:gates $tap]} {
    continue
  }
  set region [string range $tap 0 end-6]
  if {[llength [dict keys [dict filter $fronts value $tap]]] > 2} {
    set gate_centre [centre_of [lmap name [dict keys [dict filter $fronts value $tap]] {front_input $name}]]
    dict set tap_y ${region}_gates [lindex $gate_centre 1]
    dict set tap_x ${region}_gates [lindex $gate_centre 0]
    foreach name [dict keys [dict filter $fronts value $tap]] {
      dict set fronts $name ${region}_gates
    }
  } else {
    foreach name [dict keys [dict filter $fronts value $tap]] {
      dict set fronts $name $region
    }
  }
}
set tap_inputs [dict create]
dict for {tap y} $tap_y {
  set x $lane_x
  if {[dict exists $tap_x $tap]} {
    set x [dict get $tap_x $tap]
  }
  set loads [lmap name [dict keys [dict filter $fronts value $tap]] {front_input $name}]
  if {![llength $loads]} {
    error "tap $tap has no registers"
  }
  set buffer [clock_buffer clock_tap_$tap $loads [list $x $y]]
  dict set tap_inputs $tap [$buffer findITerm A]
}
set quarters {{north row_0 row_1} {row_2 row_3} {row_4 row_5} {row_6 row_7 south}}
foreach region {north south} index {0 3} {
  if {[dict exists $tap_inputs ${region}_gates]} {
    lset quarters $index [concat [lindex $quarters $index] ${region}_gates]
  }
}
set quarter_inputs {}
foreach members $quarters {
  set loads [lmap tap $members {dict get $tap_inputs $tap}]
  set heights [lmap tap $members {dict get $tap_y $tap}]
  set y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}]
  set buffer [clock_buffer clock_quarter_[llength $quarter_inputs] $loads [list $lane_x $y]]
  lappend quarter_inputs [$buffer findITerm A]
}
set half_inputs {}
foreach half {0 1} {
  set loads [lrange $quarter_inputs [expr {2 * $half}] [expr {2 * $half + 1}]]
  set heights [lmap iterm $loads {lindex [iterm_center $iterm] 1}]
  set y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}]
  set buffer [clock_buffer clock_half_$half $loads [list $lane_x $y]]
  lappend half_inputs [$buffer findITerm A]
}
detailed_placement
estimate_parasitics -placement

# Tile branch
# A binary tree down the central lane, from the middle of the columns to
# each half of the rows, each row and each tile pin, so every tile sees the same
# buffers and the same wire.
foreach inst $tiles {
  [$inst findITerm clk] connect $clock_net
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

# Centre and root
# The register trunk's centre buffer and the tile branch's root stand side
# by side at the middle of the columns, on one net, so that both halves of
# each see the same wire. A fork away from the middle left the upper tiles
# 30 ps early at FF once balanced at SS, because wire delay does not scale
# with the corner as cell delay does. The root stands at the clk pin, with a
# repeater every 80 um of the way down to the centre.
set centre_y [expr {([lindex $pin_y 0] + [lindex $pin_y 7]) / 2.0}]
set centre [clock_buffer clock_centre $half_inputs [list $lane_x $centre_y]]
set register_loads [lmap iterm $half_inputs {sta_pins [list $iterm]}]
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set root_y [um [$pin_box yMin]]
set next [list [$centre findITerm A] [[$block findInst $branch_root] findITerm A]]
set repeaters [expr {int(($root_y - $centre_y) / 80.0)}]
for {set step 1} {$step <= $repeaters} {incr step} {
  set y [expr {$centre_y + ($root_y - $centre_y) * $step / ($repeaters + 1.0)}]
  set next [list [[clock_buffer clock_trunk_$step $next [list $lane_x $y]] findITerm A]]
}
clock_buffer clock_root $next [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$root_y - 1.0}]]
puts [format "clk trunk: %d taps, %d fronts, %d trunk repeaters" [dict size $tap_y] [dict size $fronts] $repeaters]
detailed_placement
estimate_parasitics -placement

# Groups as built
proc report_groups {path title} {
  global fronts group_pins
  set arrivals [lmap front [dict keys $fronts] {mean_arrival [dict get $group_pins $front] arrival_max_rise}]
  set report [open $path w]
  puts $report $title
  foreach front [dict keys $fronts] arrival $arrivals {
    puts $report [format "%-48s %-8s %4d registers %8.1f" $front [dict get $fronts $front] \
      [llength [dict get $group_pins $front]] $arrival]
  }
  puts $report [format "groups from %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $report
}
unset_timing_derate
report_groups $reports/cts_groups_built.rpt "Register groups as built, placement parasitics, SS without derates (ps)"

# Arrivals without derates
# Groups and tiles are balanced on nominal delays, which is how the view
# states the tile's insertion delay.
set neighbours [tile_neighbour_pins]
unset_timing_derate
estimate_parasitics -placement

# Groups against each other
# A group that is early against the latest gets a buffer in front of its
# front, round by round, the last one in the flavour that leaves the
# smallest error. The target stays that of the first round, since a group
# that overshoots would otherwise drag the rest.
proc group_arrival {front} {
  global group_pins
  return [mean_arrival [dict get $group_pins $front] arrival_max_rise]
}
proc group_error {front target} {
  return [expr {abs($target - [group_arrival $front])}]
}
proc delay_before {front name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [front_input $front]
  set location [[$input getInst] getLocation]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pins [list $input]] \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]
}
set group_target 0.0
dict for {front tap} $fronts {
  set group_target [expr {max($group_target, [group_arrival $front])}]
}

# Steps shared by the groups below a quarter or a tap
# Where every group below a quarter or a tap lies early against the
# target, a step in front of its buffer delays them all, where the rounds
# below give each group steps of its own: release-10's 76 group steps took
# some 2.5 uW each of the workload's power at TT. A quarter, then a tap,
# takes BUFx4 steps while its latest group lacks more than 20 ps, the last
# in the flavour that brings that group nearest the target; the groups
# then take what they still lack in the rounds. The steps' names keep
# clear of clock_tap_, by which the ECO finds the taps.
proc latest_below {taps} {
  global fronts
  set latest -1e9
  dict for {front tap} $fronts {
    if {$tap in $taps} {
      set latest [expr {max($latest, [group_arrival $front])}]
    }
  }
  return $latest
}
proc latest_error {taps target} {
  return [expr {abs($target - [latest_below $taps])}]
}
proc shared_steps {input stem taps} {
  global group_target
  set head [[$input getInst] getName]
  set steps 0
  while {$group_target - [latest_below $taps] > 20.0} {
    set head [delay_before $head $stem]
    estimate_parasitics -placement
    incr steps
  }
  if {$steps} {
    pick_flavor $head [list latest_error $taps $group_target] -placement 1
  }
  return $steps
}
set shared 0
foreach members $quarters input $quarter_inputs index {0 1 2 3} {
  incr shared [shared_steps $input quarter_step_$index $members]
}
dict for {tap input} $tap_inputs {
  incr shared [shared_steps $input tap_step_$tap [list $tap]]
}
puts "shared delay steps $shared"

set group_steps 0
set heads [dict create]
dict for {front tap} $fronts {
  dict set heads $front $front
}
# Each round gives an early group one buffer for every 30 ps that it
# lacks, all groups at once, and then picks the flavour of each group's
# last buffer. A BUFx4 in front of a front adds 25 to 35 ps at SS, and the
# last flavour pick cannot take back an overshoot.
for {set round 1} {$round <= 6} {incr round} {
  set arrivals [lmap front [dict keys $fronts] {group_arrival $front}]
  puts [format "group balance round %d: groups %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $group_target]
  set added {}
  foreach front [dict keys $fronts] arrival $arrivals {
    set lack [expr {$group_target - $arrival}]
    if {$lack > 9.0} {
      for {set step 0} {$step < max(1, int($lack / 30.0))} {incr step} {
        dict set heads $front [delay_before [dict get $heads $front] [regsub -all {\W+} $front _]_balance]
        incr group_steps
      }
      lappend added $front
    }
  }
  if {![llength $added]} {
    break
  }
  estimate_parasitics -placement
  foreach front $added {
    pick_flavor [dict get $heads $front] [list group_error $front $group_target] -placement 1
  }
}
puts "group delay steps $group_steps"

# Stops against each other, by the flavours of their clock cells
trim_stop_clocks $reports/cts_stop_trim.rpt "Stop clock trim at the tree, placement parasitics (ps)" 1
estimate_parasitics -placement

# Tiles on their ring register pairs
# Each tile is balanced on the worst of its ring register pairs, as the
# flat check measures the ring skew, not on the middle of its ring port
# registers against the mean of its stops: the means left tiles 6 and 7
# late on their pairs in release-6, where the ECO, which can only delay a
# tile, could not bring them back. Every tile is brought a little early
# (pair_bias) on the middle of its pairs, and the ECO then delays the ones
# that extraction leaves early.
set offsets [read_ring_pins $::env(TILE_VIEWS) $corners]
set pairs [ring_pairs]
set pair_bias 3.0
report_pair_skews $reports/cts_pairs_built.rpt "Ring register pairs as built, placement parasitics" $pairs $offsets

# Delay on the register side while a tile is late
# Each step puts one more buffer between the centre and the register
# trunk, so every register moves later together and the tile branch keeps
# its place. The first step drives both halves' long wires and is a
# BUFx12f. A later step drives only the step before it, and is a BUFx4
# while the tiles lack more than 40 ps, a BUFx4's delay and more, and a
# BUFx12f (some 16 ps) after: seven BUFx12f steps took 64 uW of the
# workload's power at TT (release-9), a BUFx4 about 2 uW for twice the
# delay.
set centre_location [lmap value [$centre getLocation] {expr {$value / double($dbu)}}]
set register_steps 0
while 1 {
  set late -1e9
  for {set index 0} {$index < 16} {incr index} {
    set late [expr {max($late, [tile_pair_centre $index [lindex $pairs $index] $offsets])}]
  }
  if {$late <= -$pair_bias} {
    break
  }
  if {[incr register_steps] > 20} {
    error [format "tiles still %.1f ps late on their pairs after 20 register delay steps" $late]
  }
  set cell BUFx12f_ASAP7_75t_L
  if {$register_steps > 1 && $late + $pair_bias > 40.0} {
    set cell BUFx4_ASAP7_75t_L
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [concat {*}$register_loads] \
    -location $centre_location -buffer_name register_trunk_delay -net_name register_trunk_delay_net]
  set register_loads [list [get_pins [get_full_name $buffer]/A]]
  estimate_parasitics -placement
}

# The last register delay step's cell
# The steps stop once no tile is later than -pair_bias, which can leave
# the tiles early by up to a whole step: in release-10 the last steps left
# twelve tiles more than 15 ps early, and the tile delay steps that took
# them back cost 39 uW. The last step therefore takes whichever of BUFx12f
# and, where it drives only the step before it, BUFx4, each in three
# flavours, leaves the tiles' pairs nearest -pair_bias with no tile late.
proc trunk_error {pairs offsets bias} {
  set worst 0.0
  set late -1e9
  for {set index 0} {$index < 16} {incr index} {
    set centre [tile_pair_centre $index [lindex $pairs $index] $offsets]
    set worst [expr {max($worst, abs($centre + $bias))}]
    set late [expr {max($late, $centre)}]
  }
  if {$late > 0.0} {
    return [expr {1e6 + $late}]
  }
  return $worst
}
if {$register_steps} {
  set candidates {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL}
  if {$register_steps > 1} {
    lappend candidates BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
  }
  set best ""
  foreach cell $candidates {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set error [trunk_error $pairs $offsets $pair_bias]
    if {$best eq "" || $error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  replace_cell $buffer $best
  estimate_parasitics -placement
  puts [format "last register delay step %s: tiles' pairs within %.1f ps of -%.1f ps" $best $best_error $pair_bias]
}

# Groups other than the stops, against the stops once the register trunk
# has its delay
# Each register delay step adds some 2 ps more to the falling edge than to
# the rising edge at SS, so the lockup latches, balanced before those
# steps, drift late against the flops. A group's last BUFx4 step also
# lands up to 25 ps past its target when the group lacked little more than
# the 9 ps that calls for one. Each group but the stops therefore takes for
# its last step whichever of none or the three flavours leaves it nearest
# the stops' mean, and a group without a step that is early by more than
# 9 ps tries one. The stops stay as the stop trim left them, since the
# tiles are balanced on them.
proc step_below {name} {
  set loads [net_loads [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]]
  if {[llength $loads] != 1} {
    error "delay step $name drives [llength $loads] pins, not one"
  }
  return [[[lindex $loads 0] getInst] getName]
}
proc remove_step {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc trim_group_step {front target} {
  global heads
  set head [dict get $heads $front]
  set stem [regsub -all {\W+} $front _]_trim
  if {$head eq $front} {
    if {$target - [group_arrival $front] <= 9.0} {
      return none
    }
    set head [delay_before $front $stem]
    estimate_parasitics -placement
  }
  pick_flavor $head [list group_error $front $target] -placement 1
  set kept_error [group_error $front $target]
  set flavor [get_property [get_cells $head] ref_name]
  set below [step_below $head]
  remove_step $head
  estimate_parasitics -placement
  if {[group_error $front $target] <= $kept_error} {
    dict set heads $front $below
    return dropped
  }
  set head [delay_before $below $stem]
  replace_cell [get_cells $head] $flavor
  estimate_parasitics -placement
  dict set heads $front $head
  return kept
}
set stop_pins {}
for {set index 0} {$index <= 16} {incr index} {
  lappend stop_pins {*}[stop_clock_pins $index]
}
set stop_mean [mean_arrival $stop_pins arrival_max_rise]
set trims [dict create none 0 dropped 0 kept 0]
dict for {front tap} $fronts {
  if {$front ni $stop_fronts} {
    dict incr trims [trim_group_step $front $stop_mean]
  }
}
puts [format "group trim against the stops' mean %.1f ps: %d steps dropped, %d kept, %d groups without" $stop_mean \
  [dict get $trims dropped] [dict get $trims kept] [dict get $trims none]]

# Delay on the tile side while a tile is early
# A tile whose pairs lie early by more than half a buffer at SS takes one,
# in the flavour that leaves its biased worst pair smallest.
set tile_steps 0
for {set round 1} {$round <= 20} {incr round} {
  set added 0
  for {set index 0} {$index < 16} {incr index} {
    set tile_pairs [lindex $pairs $index]
    if {[tile_pair_centre $index $tile_pairs $offsets] + $pair_bias < -12.0} {
      set buffer [delay_in_front [lindex $tile_buffers $index] tile_balance_$index]
      estimate_parasitics -placement
      pick_flavor $buffer [list tile_pair_error $index $tile_pairs $offsets $pair_bias] -placement 1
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

# Flavours of each tile's branch and delay buffers, for the few ps that a
# whole buffer is too coarse for
set tile_swaps 0
for {set index 0} {$index < 16} {incr index} {
  incr tile_swaps [trim_tile_flavors $index [lindex $pairs $index] $offsets $pair_bias 1]
}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Balance reports
report_tile_skews $reports/cts_tiles.rpt \
  "Tile clock pins against their stops after the tree, placement parasitics (ps)" $neighbours $insertion
puts "register delay steps $register_steps, tile delay steps $tile_steps, tile flavour swaps $tile_swaps"
set worst_pair [report_pair_skews $reports/cts_pairs.rpt "Ring register pairs after the tree, placement parasitics" \
  $pairs $offsets]
report_stop_spread $reports/cts_stops.rpt "Stop registers after the tree, placement parasitics (ps)"
report_groups $reports/cts_groups.rpt "Register groups after the balance, placement parasitics, SS without derates (ps)"
if {$worst_pair > 30.0} {
  error [format "worst ring register pair %.1f ps is over 30 ps" $worst_pair]
}

# cfg_clk tree in the north strip
# Its registers sit at the east end of the north strip, and no buffer of
# its tree may stand lower than the top edge of the tile columns.
set pending [list $cfg_net]
set cfg_cells 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    incr cfg_cells
    if {[lindex [$inst getLocation] 1] < $column_top} {
      error "cfg_clk reaches [$inst getName] below the north strip"
    }
    # The tree builder's dummy loads are buffers with an open output.
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next_net [[$inst findITerm Y] getNet]
      if {$next_net ne "NULL"} {
        lappend pending $next_net
      }
    }
  }
}
puts "cfg_clk: $cfg_cells cells, all in the north strip"

# Tree as built, before the chains are reordered and the repair
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_tree $reports/cts_tree.rpt
write_db $out/5_1_tree.odb
