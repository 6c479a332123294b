# Tile clock trim on the extracted cluster, by threshold swaps on the tile branch

# Extraction moves the stops against the tile pins by some 10 to 20 ps
# after global route. The delay buffers in front of each tile's branch
# buffer take whichever flavour leaves the tile closest to its stops at
# both corners. A swap keeps every wire, so the extraction stays valid.
proc trim_tile_clocks {report} {
  global corners
  set insertion [read_tile_insertion $::env(TILE_VIEWS) $corners]
  set neighbours [tile_neighbour_pins]
  unset_timing_derate
  set swaps 0
  for {set index 0} {$index < 16} {incr index} {

    # Delay buffers of the tile, from its pin upwards
    set chain {}
    set name [tile_front $index]
    while {1} {
      set inst [[ord::get_db_block] findInst $name]
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set name [[$driver getInst] getName]
      if {![string match tile_*balance_* $name]} {
        break
      }
      lappend chain $name
    }

    foreach name $chain {
      set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
      set best ""
      foreach flavor {L R SL} {
        replace_cell [get_cells $name] BUFx4_ASAP7_75t_$flavor
        set row [lindex [tile_skews $neighbours $insertion] $index]
        set error [expr {max(abs([lindex $row 0 2]), abs([lindex $row 1 2]))}]
        if {$best eq "" || $error < $best_error} {
          set best $flavor
          set best_error $error
        }
      }
      replace_cell [get_cells $name] BUFx4_ASAP7_75t_$best
      if {$master ne "BUFx4_ASAP7_75t_$best"} {
        incr swaps
      }
    }
  }
  report_tile_skews $report "Tile clock pins against their stops after the trim, extracted parasitics (ps)" \
    $neighbours $insertion
  puts "tile clock trim: $swaps swaps"
}
