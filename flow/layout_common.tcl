# Steps of the routed layout, shared by the route, final and ECO stages

# Fill
# Every gap left in the rows takes a decap or filler cell, widest first, so
# that the wells, implants and rails run unbroken. The filler placer matches
# each gap to the threshold implant of its neighbours, so it is offered the
# cells of all three flavours. The taps stay in place.
proc place_fill {} {
  set fill_masters {}
  foreach flavor {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${name}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
}

# Parasitics of the routed layout into a SPEF file
# The kit has one set of extraction rules, and its result is read into
# each corner on its own.
proc extract_layout {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Every signal net with more than one pin must have wires
proc check_routed_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires, such as [lindex $unrouted 0]"
  }
}
