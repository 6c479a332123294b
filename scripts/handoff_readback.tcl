# Timing views of one hand-off level, read back in OpenSTA for one corner and mode
#   sta -no_splash -exit scripts/handoff_readback.tcl
# scripts/handoff_readback.py runs it and judges its lines.

source scripts/sta_common.tcl
set failure_prefix "readback error"
require_env {READBACK_LEVEL READBACK_CORNER READBACK_NETLIST READBACK_SPEF READBACK_SDC PLATFORM_DIR}
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)

proc warnings {text} {
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts "readback warning $line"
    }
  }
}

# Kit Liberty of the corner, the releases that flow/platform.tcl reads
# Its warnings are the kit's known noise and are not passed on.
suppress_msg 1212
suppress_msg 1111
foreach path [kit_liberty_files $::env(PLATFORM_DIR) $corner] {
  captured {read_liberty $path}
}

# Views of the hardened blocks inside the level
set block_cells {}
if {[info exists ::env(READBACK_BLOCK_LIBERTY)]} {
  foreach path $::env(READBACK_BLOCK_LIBERTY) {
    set before [lmap library [get_libs *] {get_name $library}]
    warnings [captured {read_liberty $path}]
    foreach library [get_libs *] {
      if {[get_name $library] ni $before} {
        foreach cell [get_lib_cells [get_name $library]/*] {
          lappend block_cells [get_name $cell]
        }
      }
    }
  }
}

# Netlist
# Every instance must find its cell. A black box would drop its paths.
set linked [captured {
  read_verilog $::env(READBACK_NETLIST)
  link_design $level
}]
foreach {line cell} [regexp -all -inline {module (\S+) not found} $linked] {
  puts "readback black_box $cell"
}
warnings $linked
foreach port [get_ports *] {
  if {[$port is_bus]} {
    continue
  }
  puts "readback netlist_port [get_full_name $port] [get_property $port direction]"
}
puts "readback cells [llength [get_cells *]]"
foreach name $block_cells {
  puts "readback block_instances $name [llength [get_cells -quiet -filter "ref_name == $name" *]]"
}

# Parasitics
# One extraction serves every corner, so every corner reads the same file.
warnings [captured {read_spef $::env(READBACK_SPEF)}]
# Clock tree dummy loads drive no net, so their outputs count as unannotated
# drivers, and only a driver with a load is held against the view.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated]} {
  puts "readback error the annotation report has no count of unannotated drivers"
  exit 1
}
set floating 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 1
  if {$driver ne "" && $net in {"" NULL}} {
    set loads 0
  } elseif {$net ni {"" NULL}} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr floating
  }
}
if {$floating + [llength $loaded] != $unannotated} {
  puts "readback error the annotation report names [expr {$floating + [llength $loaded]}] of its $unannotated unannotated drivers"
  exit 1
}
puts "readback unannotated_drivers $unannotated floating $floating"
foreach name $loaded {
  puts "readback unannotated_load $name"
}

# Constraints of the mode, with the clocks propagated as in sign-off
set ::clock_tree_built 1
warnings [captured {read_sdc $::env(READBACK_SDC)}]
puts "readback clocks [lmap clock [all_clocks] {get_name $clock}]"

# Worst slack at the ports
# OpenSTA finds no common period for clk and cfg_clk, whose crossings the SDC
# bounds path by path, and warns while it searches. The pair is passed on as
# a note, and any other warning as a fault.
proc worst {side args} {
  set text [captured {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  }]
  foreach line [split $text "\n"] {
    if {[regexp {^Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$} $line -> first second]} {
      set ::unrelated([list $first $second]) 1
    } elseif {[string trim $line] ne ""} {
      puts "readback warning $line"
    }
  }
  set slacks {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack ne "" && [string is double $slack] && abs($slack) < 1e20} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

foreach {check side} {setup max hold min} {
  puts "readback slack $check inputs [worst $side -from [all_inputs -no_clocks]]"
  puts "readback slack $check outputs [worst $side -to [all_outputs]]"
}
foreach pair [array names ::unrelated] {
  puts "readback no_common_period [join $pair]"
}

# The level's own timing view
if {[info exists ::env(READBACK_LIBERTY)]} {
  set path $::env(READBACK_LIBERTY)
  warnings [captured {read_liberty $path}]
  set library [get_name [lindex [get_libs -quiet ${level}_$corner] 0]]
  if {$library eq ""} {
    puts "readback error $path defines no library ${level}_$corner"
    exit 1
  }
  set view_pins [get_lib_pins -quiet $library/$level/*]
  if {![llength $view_pins]} {
    puts "readback error $path has no cell $level"
    exit 1
  }
  foreach pin $view_pins {
    if {[$pin is_bus]} {
      continue
    }
    puts "readback liberty_pin [get_name $pin] [get_property $pin direction]"
  }
}
puts "readback done"
