# Picture of the placed cluster: tiles, stop regions and the spine's cells, without the supply grid

read_db $::env(OUT)/4_place.odb

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Regions" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 500 $::env(OUT)/4_place.png
exit
