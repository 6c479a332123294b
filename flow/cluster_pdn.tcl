# Cluster grid above M6: an M7 to M9 mesh over the die, tiles joined on their M6 straps

# Mesh
# M8 and M9 have a strap of each rail every 10 um, VDD centred 5 um and VSS
# 10 um past every multiple of 10 um from the die origin. The package bumps,
# one a rail on a staggered 50 um grid, therefore land on straps of their
# own net at x and y of 25 + 50n (VDD) and 50 + 50n (VSS). M7 straps must
# lie on M7 tracks, so their pitch is 156 tracks (9.984 um).
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.448 -pitch 9.984 \
  -offset [expr {5.008 - $core_x}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 \
  -offset [expr {5.0 - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10 \
  -offset [expr {5.0 - $core_x}] -starts_with POWER

# Vias
# V6 and V8 arrays at pdngen's default cut pitch break the kit's spacing
# rules, so both take a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells rxbf_tile -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
