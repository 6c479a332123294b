# Flat timing of rxbf_cluster with its sixteen tiles, one mode and corner a session
#   sta -no_splash -exit scripts/flat_timing.tcl          (FLAT_MODE, FLAT_CORNER, FLAT_TILE_NETLIST,
#                                                          FLAT_TILE_SPEF, FLAT_CLUSTER_NETLIST, FLAT_CLUSTER_SPEF,
#                                                          FLAT_SDC in place of the mode's project SDC)
#   openroad -no_init -exit scripts/flat_timing.tcl       (FLAT_PLACED_DB, FLAT_WRITE_NETLIST, FLAT_WRITE_SPEF)

# Placed level: netlist and parasitics estimated from placement
# Only for runs before routing. The estimate has no coupling and no detour,
# and every corner reads the same file, because ASAP7 has one set of RC rules.
if {[info exists ::env(FLAT_PLACED_DB)]} {
  source flow/platform.tcl
  read_db $::env(FLAT_PLACED_DB)
  set_parasitics_model
  estimate_parasitics -placement -spef_file $::env(FLAT_WRITE_SPEF)
  write_verilog $::env(FLAT_WRITE_NETLIST)
  exit
}

set ring_skew_limit_ps 30.0
foreach name {FLAT_MODE FLAT_CORNER FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_CLUSTER_NETLIST FLAT_CLUSTER_SPEF
              FLAT_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "flat timing: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir [file dirname $::env(FLAT_REPORT)]
set verdict "flat timing $mode $corner"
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

# Output of one command, as text
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail_now "$message\n$text"
  }
  return $text
}

# Inputs
set inputs [dict create \
  tile_netlist $::env(FLAT_TILE_NETLIST) tile_spef $::env(FLAT_TILE_SPEF) \
  cluster_netlist $::env(FLAT_CLUSTER_NETLIST) cluster_spef $::env(FLAT_CLUSTER_SPEF) \
  sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/rxbf_cluster.$mode.sdc"}]]
dict for {name path} $inputs {
  if {![file isfile $path]} {
    fail_now "no $name at $path"
  }
}

# Kit Liberty of the corner, the releases that flow/platform.tcl reads
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lib_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavor {LVT RVT SLVT} {
  dict for {group release} $lib_release {
    set path $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib
    if {![file exists $path]} {
      append path .gz
    }
    captured {read_liberty $path}
  }
}

# Both levels, linked flat
# Fill, decap and tap cells have no Liberty and stay black boxes. Any other
# black box, a missing tile among them, would take its paths out of the run.
set linked [captured {
  read_verilog [dict get $inputs tile_netlist]
  read_verilog [dict get $inputs cluster_netlist]
  link_design rxbf_cluster
}]
set boxes [regexp -all -inline {module (\S+) not found} $linked]
foreach {line cell} $boxes {
  if {![regexp {^(FILLER|FILLERxp5|DECAPx\w*|TAPCELL\w*)_ASAP7_75t_} $cell]} {
    fail_now "no Liberty or netlist for $cell"
  }
}
for {set tile 0} {$tile < 16} {incr tile} {
  if {[llength [get_cells -quiet u_tile_$tile/*]] == 0} {
    fail_now "u_tile_$tile has no cells inside"
  }
}
puts "netlists   [dict get $inputs cluster_netlist], [dict get $inputs tile_netlist] (16 instances)"
puts "cells      [llength [get_cells -hierarchical *]] in the flat design"

# Parasitics
# Every loaded net must carry them. The report lists drivers without any.
set read [captured {read_spef [dict get $inputs cluster_spef]}]
for {set tile 0} {$tile < 16} {incr tile} {
  append read [captured {read_spef -path u_tile_$tile [dict get $inputs tile_spef]}]
}
if {[regexp {Warning[^\n]*not found[^\n]*} $read line]} {
  fail_now "the parasitics do not fit the netlists: $line"
}
foreach level {cluster tile} {
  set path [dict get $inputs ${level}_spef]
  set file [open $path]
  set header [read $file 2048]
  close $file
  set program "an unnamed program"
  regexp {\*PROGRAM\s+"([^"]*)"} $header -> program
  puts "parasitics $level $path, written by $program"
}

# Clock trees
# A register clocked straight from the clock port of its level means that no
# tree was built there. The clocks are then left ideal and the ring skew fails.
set unbuilt {}
foreach source [concat [get_ports {clk cfg_clk}] [get_pins u_tile_*/clk]] {
  set sinks 0
  foreach pin [get_fanout -from $source -pin_levels 1 -flat] {
    if {[get_property $pin is_register_clock]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend unbuilt "[get_full_name $source] ($sinks)"
  }
}
set ::clock_tree_built [expr {[llength $unbuilt] == 0}]

# Constraints of the mode, as signoff reads them
set constraints [captured {read_sdc [dict get $inputs sdc]}]
if {[regexp {Warning[^\n]*not found[^\n]*} $constraints line]} {
  fail_now "[dict get $inputs sdc] names something that the flat design lacks: $line"
}

set propagated [expr {[get_property [get_clocks clk] is_propagated] && [get_property [get_clocks cfg_clk] is_propagated]}]
puts "clocks     [expr {$propagated ? "propagated" : "ideal"}]"

# Annotation
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_now "cannot read report_parasitic_annotation:\n$annotation"
}
set loaded {}
set unloaded {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {[string match "Found *" $name] || $name eq ""} {
    continue
  }
  set source [get_ports -quiet $name]
  if {$source eq ""} {
    set source [get_pins -quiet $name]
  }
  if {$source eq "" || [llength [get_fanout -from $source -pin_levels 1 -flat]] > 1} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $loaded] || $partial} {
  miss parasitics "[llength $loaded] loaded drivers without parasitics, $partial partly annotated [lrange $loaded 0 3]"
} else {
  set message "every loaded net annotated"
  if {$unannotated} {
    append message ", $unannotated drivers without a load such as [lrange $unloaded 0 1]"
  }
  pass parasitics $message
}

# Setup and hold, all path groups
set setup_ps [worst_slack -max]
set hold_ps [worst_slack -min]
set setup_tns_ps [total_negative_slack -max]
set hold_tns_ps [total_negative_slack -min]
set clock_note [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
foreach {item slack tns} [list setup $setup_ps $setup_tns_ps hold $hold_ps $hold_tns_ps] {
  set message [format "worst %.1f ps, total %.1f ps, %s" $slack $tns $clock_note]
  if {$slack < 0} {
    miss $item $message
  } else {
    pass $item $message
  }
}
puts "FIGURE flat_setup_slack_ps [format %.1f $setup_ps]"
puts "FIGURE flat_hold_slack_ps [format %.1f $hold_ps]"

# Ring paths
# Each tile pin of the ring has a stop register on one side and a tile port
# register on the other. The timer's worst path to each endpoint through the
# pin gives the pair. The ring skew of a pair is the difference between the
# two registers' clock arrivals, each the mean of its latest and earliest
# arrival. The late and early derates move these two by the same 5%, so
# their mean is within 0.3 ps of the nominal one (the nominal latest and
# earliest arrivals lie some 12 ps apart at FF). The timer's own clock skew
# of a path is not used, because it carries the clock uncertainty of its
# check (35 ps for setup, 8 ps for hold): the mean of a pair's setup and hold
# skews lies 13.5 ps above its value without the uncertainty, towards a
# late launch. On release-1 at FF it read 33.1 ps (19.6 ps without the
# uncertainty) for a pair whose clock arrivals differ by 26.0 ps.
proc ring_skews {pins side} {
  # The pairs first: a property query while the path ends are held
  # invalidates them, and sta stopped on an assertion in its edge table.
  set pairs {}
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch ""
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_register_clock]} {
        set launch $pin
        break
      }
    }
    if {$launch ne ""} {
      lappend pairs $launch [get_cells -of_objects [$end pin]]
    }
  }
  set found {}
  foreach {launch capture} $pairs {
    set capture_clock ""
    foreach clock_pin [get_pins -of_objects $capture] {
      if {[get_property $clock_pin is_register_clock]} {
        set capture_clock $clock_pin
      }
    }
    if {$capture_clock eq ""} {
      continue
    }
    set skew [expr {[mean_clock_arrival $capture_clock] - [mean_clock_arrival $launch]}]
    dict set found [list [get_full_name [get_cells -of_objects $launch]] [get_full_name $capture]] $skew
  }
  return $found
}

# Clock arrival in ps, the unit of the kit Liberty
proc mean_clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc tied_off {pin} {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![regexp {^TIE(HI|LO)x} [get_property [get_cells -of_objects $start] ref_name]]} {
      return 0
    }
  }
  return 1
}

set pairs 0
set worst_skew 0.0
set odd_groups {}
set constant_pins 0
for {set tile 0} {$tile < 16} {incr tile} {
  set inside "u_tile_$tile/*"

  # Stop 16 injects only samples and zero words, so the upper 48 bits of its
  # register are tie cells, and tile 0 picks those bits off no register.
  set picked {}
  foreach pin [get_pins "u_tile_$tile/ring_in\[*\]"] {
    if {[tied_off $pin]} {
      incr constant_pins
    } else {
      lappend picked $pin
    }
  }
  set groups [list pick-off $picked 0 ring_out [get_pins "u_tile_$tile/ring_out\[*\]"] 1 \
    ring_inject [get_pins u_tile_$tile/ring_inject] 1]

  set tile_skew 0.0
  set tile_pair ""
  foreach {group pins launched_inside} $groups {
    set setup [ring_skews $pins max]
    set hold [ring_skews $pins min]
    set expected [expr {$group eq "ring_inject" ? 80 : [llength $pins]}]
    set wrong_side 0
    foreach pair [dict keys $setup] {
      lassign $pair launch capture
      if {[string match $inside $launch] != $launched_inside || [string match $inside $capture] == $launched_inside} {
        incr wrong_side
      }
    }
    if {[dict size $setup] != $expected || [dict size $hold] != $expected || $wrong_side} {
      lappend odd_groups "u_tile_$tile $group ([dict size $setup] setup and [dict size $hold] hold paths of $expected)"
      continue
    }
    dict for {pair skew} $setup {
      if {![dict exists $hold $pair]} {
        lappend odd_groups "u_tile_$tile $group (no hold path from [lindex $pair 0] to [lindex $pair 1])"
        break
      }
      incr pairs
      set pair_skew [expr {abs($skew)}]
      if {$pair_skew >= $tile_skew} {
        set tile_skew $pair_skew
        set tile_pair [format "%s to %s (capture %s by %.1f ps)" {*}$pair \
          [expr {$skew >= 0 ? "later" : "earlier"}] $pair_skew]
      }
    }
  }
  dict set ring_skew $tile [list $tile_skew $tile_pair]
  set worst_skew [expr {max($worst_skew, $tile_skew)}]
}

# Ring skew, against the specification's 30 ps
if {[llength $odd_groups]} {
  miss ring-paths "[llength $odd_groups] ring pin groups without a timed path from each register on one side to one on the other: [lrange $odd_groups 0 2]"
} else {
  pass ring-paths "$pairs register pairs timed through the ring pins of the 16 tiles, $constant_pins pins tied off"
}
if {!$::clock_tree_built || !$propagated} {
  miss ring-skew "not measured: no clock propagated through a built tree (registers on the clock pin of [join [lrange $unbuilt 0 3] {, }])"
} else {
  dict for {tile result} $ring_skew {
    lassign $result skew pair
    set message [format "%.1f ps, %s (at most %.0f ps)" $skew $pair $ring_skew_limit_ps]
    if {$skew > $ring_skew_limit_ps} {
      miss ring-skew-$tile $message
    } else {
      pass ring-skew-$tile $message
    }
  }
  puts "FIGURE flat_ring_skew_ps [format %.1f $worst_skew]"
}

# Worst paths for the record
file mkdir $report_dir
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of rxbf_cluster, mode $mode, corner $corner, $clock_note"
puts $report "Parasitics: [dict get $inputs cluster_spef], [dict get $inputs tile_spef] (each tile)"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_REPORT)

if {[llength $failures]} {
  puts "$verdict: FAIL [join $failures]"
  exit 1
}
puts "$verdict: PASS"
