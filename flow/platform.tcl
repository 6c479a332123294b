# ASAP7 technology, cells and corners for one openroad session

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set threshold_flavors {LVT RVT SLVT}

# Known noise of the kit's Liberty. Its tables carry timing groups on output
# pins, which STA skips, and the FF release of the RVT SIMPLE cells adds an
# unconditioned XOR and XNOR arc beside the conditional ones that the other
# corners share, which STA reports for every such cell in a two-corner session.
suppress_message STA 1212
suppress_message STA 1111

# Technology and cell abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  set tag [string map {VT ""} $flavor]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by corner, none for a session that needs no timing
# File names carry the release date of their group. At FF the SIMPLE RVT
# name of 211120 is a link to the kit's later 250407 tables.
set lib_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach flavor $threshold_flavors {
    dict for {group release} $lib_release {
      set path $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib
      if {![file exists $path]} {
        append path .gz
      }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $path
      } else {
        read_liberty $path
      }
    }
  }
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the small xp cells crowd the pin access.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Layer parasitics, once a design is linked
# The kit estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
proc set_parasitics_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
