# Picture of the routed cluster: signal wires on M2 to M7, the clock tree highlighted

read_db $::env(OUT)/6_final.odb

gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Regions" visible false

# Nets of the clk tree, from the pin down to the registers, clock gates and tiles
set block [ord::get_db_block]
set pending [list [[$block findBTerm clk] getNet]]
set clock_nets {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}
foreach name $clock_nets {
  select -type Net -name $name -highlight 0
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 500 $::env(OUT)/6_final.png
exit
