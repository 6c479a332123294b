# Picture of the placed cluster, the top's cells coloured by unit

read_db $::env(OUT)/4_place.odb

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Regions" visible false

# One highlight colour a unit, since cells are too small to draw at this scale
set group 0
foreach pattern {u_stop_* u_row_* u_ingest* u_beam_output* u_reg_* u_sequencer* u_beam_adder*} {
  select -type Inst -name $pattern -highlight $group
  incr group
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 500 $::env(OUT)/4_place.png
exit
