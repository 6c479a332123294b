# Scan enable tree of the cluster, built from the placement

# Placement repair buffers scan_en as one long net per region, and its
# estimate of those nets fell short of extraction by up to 100 ps of slew.
# We take its buffers out and give each stop, and each compact group of
# the other flops, a buffer of its own beside them. The trunk from the port
# to those buffers is left to repair_design at global route.

proc scan_enable_pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net and the buffers in between, down to the first cell that
# is not a buffer
proc scan_enable_leaves {net leaves_var buffers_var} {
  upvar $leaves_var leaves
  upvar $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      scan_enable_leaves [[$inst findITerm Y] getNet] leaves buffers
    } else {
      lappend leaves $iterm
    }
  }
}

# Group of a load: its stop, or its unit
proc scan_enable_group {iterm} {
  set name [[$iterm getInst] getName]
  if {[string match u_tile_* $name] && [[[$iterm getInst] getMaster] getName] eq "rxbf_tile"} {
    return tile
  }
  if {[regexp {^u_stop_([0-9]+)[/.]} $name -> index]} {
    return stop_$index
  }
  regexp {^([^/.]+)[/.]} $name -> unit
  if {![info exists unit]} {
    return top
  }
  return $unit
}

# Halves along the longer side of the group's box until each part is small
proc scan_enable_split {iterms max_pins max_span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [scan_enable_pin_box $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] <= $max_pins && $width + $height <= $max_span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [scan_enable_pin_box $iterm] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $max_pins $max_span] \
    [scan_enable_split [lrange $sorted $half end] $max_pins $max_span]]
}

# Buffer for a group, from its pins and the wire that joins them
# The wire is estimated at 0.25 fF/um over the box's half perimeter,
# doubled for the detours that extraction found.
proc scan_enable_cell {iterms} {
  set xs {}
  set ys {}
  set load 0.0
  foreach iterm $iterms {
    lassign [scan_enable_pin_box $iterm] x y
    lappend xs $x
    lappend ys $y
    set load [expr {$load + 0.6}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load [expr {$load + 2 * 0.25 * $span}]
  if {$load <= 15.0} {
    set cell BUFx4_ASAP7_75t_L
  } elseif {$load <= 30.0} {
    set cell BUFx6f_ASAP7_75t_L
  } else {
    set cell BUFx12f_ASAP7_75t_L
  }
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
  return [list $cell $x $y $load]
}

proc build_scan_enable_tree {port max_pins max_span report} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]

  # The port buffer stays, as placement gave it
  set root $net
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  # Every load straight on the root, the old buffers removed
  set leaves {}
  set buffers {}
  scan_enable_leaves $root leaves buffers
  if {[llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }

  # Groups, each split to size
  set groups [dict create]
  set tile_pins 0
  foreach iterm $leaves {
    set group [scan_enable_group $iterm]
    if {$group eq "tile"} {
      incr tile_pins
      continue
    }
    dict lappend groups $group $iterm
  }
  set file [open $report w]
  puts $file "Scan enable groups: group, part, pins, buffer, estimated load (fF), location (um)"
  set inserted 0
  dict for {group iterms} $groups {
    set part 0
    foreach piece [scan_enable_split $iterms $max_pins $max_span] {
      lassign [scan_enable_cell $piece] cell x y load
      set pins [lmap iterm $piece {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set name scan_enable_${group}_$part
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_leaf
      puts $file [format "%-18s %2d %4d %-20s %6.1f  %.1f %.1f" $group $part [llength $piece] $cell $load $x $y]
      incr part
      incr inserted
    }
  }
  close $file
  puts "scan enable tree: [llength $leaves] loads, [llength $buffers] placement buffers removed,\
    $inserted group buffers, $tile_pins tile pins left on the trunk"
}
