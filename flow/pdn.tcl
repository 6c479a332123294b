# Power grid of one level: M1 and M2 rails under M5 and M6 straps

source flow/platform.tcl
set out $::env(OUT)
read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The deck wants every V5 cut as long as the M6 wire is wide, and 0.288 um
# is one of the kit's V5 cut lengths. The supply pins of a tile are its M6
# straps, onto which the top drops from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Layers above M6 and grids over hardened blocks come from the level's own
# script. Its V6 and V8 connections need add_pdn_connect -cut_pitch, because
# pdngen's default arrays break the deck's cut spacing there.
if {[info exists ::env(PDN_UPPER_TCL)] && $::env(PDN_UPPER_TCL) ne ""} {
  source $::env(PDN_UPPER_TCL)
}

pdngen

# Supply pins on the pin layers only
# pdngen also puts the ends of the M1 and M2 rails into the supply pins, and
# the level above joins only the pin layers, so each pin is rebuilt from its
# shapes on those layers.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[lsearch -exact $::env(PDN_PIN_LAYERS) [$layer getName]] >= 0} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
  }
}

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
