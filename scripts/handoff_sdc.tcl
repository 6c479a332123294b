# Hand-off SDC of one level, mode and corner, with every port budget resolved
#   sta -no_splash -exit scripts/handoff_sdc.tcl
#   (HANDOFF_LEVEL, HANDOFF_MODE, HANDOFF_CORNER, HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_OUT,
#    PLATFORM_DIR, HANDOFF_BLOCK_LIBERTY at the cluster)
#
# The project's SDCs count each port budget from the register whose clock
# arrival lies nearest the mean, which the sign-off command's sdc.tcl finds
# on the layout, one corner a session as sign-off times it. An SoC has no
# such script, so the constraints are read on the final netlist and
# parasitics with the corner's cells and written out again by the timer:
# each budget then names the register clock pin that it counts from, and
# the file stands alone. One register for all corners would move the
# budgets at TT and FF: with the register of SS, the cluster's inputs read
# hold -6.7 ps at FF on release-1's cluster where sign-off reads +3.9 ps.

source scripts/sta_common.tcl
set failure_prefix "handoff sdc: FAIL,"
require_env {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_OUT PLATFORM_DIR}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
suppress_msg 1212
suppress_msg 1111
foreach path [kit_liberty_files $::env(PLATFORM_DIR) $corner] {
  captured {read_liberty $path}
}
if {[info exists ::env(HANDOFF_BLOCK_LIBERTY)]} {
  captured {read_liberty $::env(HANDOFF_BLOCK_LIBERTY)}
}
set linked [captured {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
}]
# Fill, decap and tap cells have no Liberty and stay black boxes.
foreach {line cell} [regexp -all -inline {module (\S+) not found} $linked] {
  if {![regexp {^(FILLER|FILLERxp5|DECAPx\w*|TAPCELL\w*)_ASAP7_75t_} $cell]} {
    puts "handoff sdc: FAIL, no Liberty or netlist for $cell"
    exit 1
  }
}
captured {read_spef $::env(HANDOFF_SPEF)}

# Constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
set read [captured {read_sdc constraints/$level.$mode.sdc}]
if {[regexp {Warning[^\n]*not found[^\n]*} $read line]} {
  puts "handoff sdc: FAIL, constraints/$level.$mode.sdc names something that the netlist lacks: $line"
  exit 1
}
set references [array names ::clock_arrival::chosen]
if {![llength $references]} {
  puts "handoff sdc: FAIL, no port budget counted from a register"
  exit 1
}
captured {write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)}
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
if {[regexp {sdc\.tcl|at_mean_arrival} $text]} {
  puts "handoff sdc: FAIL, $::env(HANDOFF_OUT) still calls the sign-off command's script"
  exit 1
}
set file [open $::env(HANDOFF_OUT) w]
puts $file "# $level, mode $mode: written by scripts/handoff_sdc.tcl from constraints/$level.$mode.sdc"
puts $file "# on the final netlist and parasitics at $corner, for timing at $corner. Each port budget counts from the clock"
puts $file "# arrival at the register clock pin that it names (-reference_pin)."
puts -nonewline $file $text
close $file
puts "handoff sdc $level $mode $corner: [llength [regexp -all -inline -line {^set_(input|output)_delay} $text]] port delays, reference pins [lsort [lmap key $references {lindex [split $key ,] 1}]]"
