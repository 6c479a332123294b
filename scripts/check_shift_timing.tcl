# Scan shift constraints of one level: every chain hop timed, at SS
#   openroad -no_init -exit scripts/check_shift_timing.tcl
#   (SHIFT_LEVEL tile or cluster, SHIFT_DB, SHIFT_SDC, SHIFT_TILE_VIEW at the cluster)

foreach name {SHIFT_LEVEL SHIFT_DB SHIFT_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "shift timing: FAIL, $name is not set"
    exit 1
  }
}
set level $::env(SHIFT_LEVEL)
set verdict "shift timing $level"

proc fail_now {message} {
  puts "$::verdict: FAIL, $message"
  exit 1
}

if {$level ni {tile cluster}} {
  fail_now "SHIFT_LEVEL is tile or cluster, not $level"
}
set design rxbf_$level
foreach path [list $::env(SHIFT_DB) $::env(SHIFT_SDC)] {
  if {![file isfile $path]} {
    fail_now "no file $path"
  }
}

# Cells, tile view and database
set ::env(CORNERS) SS
if {[catch {source flow/platform.tcl} message]} {
  fail_now "cannot read the kit: $message"
}
if {$level eq "cluster"} {
  set view [expr {[info exists ::env(SHIFT_TILE_VIEW)] ? $::env(SHIFT_TILE_VIEW) : ""}]
  if {![file isfile $view]} {
    fail_now "no tile view $view"
  }
  read_liberty $view
}
read_db $::env(SHIFT_DB)
if {[[ord::get_db_block] getName] ne $design} {
  fail_now "$::env(SHIFT_DB) holds [[ord::get_db_block] getName], not $design"
}

# Constraints of the mode
utl::redirectStringBegin
set status [catch {read_sdc $::env(SHIFT_SDC)} message]
set read [utl::redirectStringEnd]
if {$status} {
  fail_now "cannot read $::env(SHIFT_SDC): $message"
}
if {[regexp -nocase {warning[^\n]*not found[^\n]*} $read line]} {
  fail_now "$::env(SHIFT_SDC) names something that $design lacks: $line"
}

# Scan flops and the clock gates they hang on
set scan_flops {}
foreach cell [get_cells -hierarchical *] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    lappend scan_flops $cell
  }
}
if {[llength $scan_flops] == 0} {
  fail_now "$design holds no scan flop"
}
set gated {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    foreach pin [get_fanout -from [get_pins [get_full_name $cell]/GCLK] -flat] {
      if {[get_property $pin is_register_clock]} {
        dict set gated [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}

# Every scan input needs a setup and a hold check. A hop into or out of a
# register whose clock has no rising edge in the mode has neither.
set untimed {}
set timed_gated 0
foreach cell $scan_flops {
  set pin [get_pins [get_full_name $cell]/SI]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] ||
      abs($setup) >= 1e29 || abs($hold) >= 1e29} {
    lappend untimed [get_full_name $cell]
  } elseif {[dict exists $gated [get_full_name $cell]]} {
    incr timed_gated
  }
}

# Endpoints left out of every path group
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set report [utl::redirectStringEnd]
set unconstrained 0
foreach line [split [string trim $report] "\n"] {
  if {$line eq ""} {
    continue
  } elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained]} {
    fail_now "cannot read check_setup: $line"
  }
}

puts [format "scan flops %d, %d behind clock gates; %d of those timed" \
  [llength $scan_flops] [dict size $gated] $timed_gated]
set failed 0
if {[llength $untimed]} {
  puts [format "FAIL  untimed-hops       %d scan inputs without a setup or hold check, such as %s" \
    [llength $untimed] [join [lrange $untimed 0 2] ", "]]
  set failed 1
} else {
  puts [format "PASS  untimed-hops       every one of %d scan inputs has a setup and a hold check" [llength $scan_flops]]
}
if {$unconstrained} {
  puts "FAIL  unconstrained      check_setup finds $unconstrained unconstrained endpoints"
  set failed 1
} else {
  puts "PASS  unconstrained      check_setup finds no unconstrained endpoint"
}
puts "$verdict: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
