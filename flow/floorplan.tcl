# Tile floorplan: outline, rows, tracks, taps and the ring port region

source flow/platform.tcl
set out $::env(OUT)

read_verilog $out/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
set_parasitics_model

# Outline
# The core is sized in flow.mk from the synthesised cell area. One row of
# margin at the north and south edges keeps the outer rails and their vias
# inside the die. The east margin lets the M6 supply straps end short of the
# M4 and M6 signal pins there.
set site_width 0.054
set row_height 0.27
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_width [expr {$core_width + $::env(EAST_MARGIN)}]
set die_height [expr {$core_height + 2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $core_width [expr {$core_height + $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Well taps
# A checkerboard at 25 um keeps every cell within 25 um of a tap on both of
# its wells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Ring port region
# The ring capture, output and inject registers must sit beside their pins,
# so the cells of the ring port instance are held in a band along the east
# edge of the core. Other cells may share the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_width 3.24
set core [$block getCoreArea]
set region [odb::dbRegion_create $block ring_port]
odb::dbBox_create $region \
  [expr {[$core xMax] - round($band_width * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region ring_port]

# The instance is found by its module in the netlist
set netlist [open $out/1_synth.v]
regexp {\n\s*tile_ring_port\s+(\S+)\s*\(} [read $netlist] -> ring_port
close $netlist
set ring_port_cells 0
foreach inst [$block getInsts] {
  if {[string first "$ring_port/" [$inst getName]] == 0} {
    $group addInst $inst
    incr ring_port_cells
  }
}
if {$ring_port_cells == 0} {
  error "no cells of the ring port instance $ring_port found"
}
puts "Ring port $ring_port: $ring_port_cells cells held within [expr {$band_width + $::env(EAST_MARGIN)}] um of the east edge"

# Utilization at the floorplan
# Full scan will replace every DFFHQN flop by its SDFH twin, so we show the
# utilization with that area as well.
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set area $scan_flop_area
  }
  set scan_area [expr {$scan_area + $area}]
}
set core_area [expr {$core_width * $core_height}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "Cell area %.1f um2 (%.1f %% of the core), %.1f um2 with scan flops (%.1f %%)" \
  $cell_area [expr {100.0 * $cell_area / $core_area}] $scan_area [expr {100.0 * $scan_area / $core_area}]]

write_db $out/2_1_floorplan.odb
