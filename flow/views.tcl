# Abstract and timing view of a hardened level, for one corner a session.
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.

source flow/platform.tcl
set out $::env(OUT)
set design $::env(DESIGN)
set corner $::env(CORNERS)
read_db $::env(VIEW_SOURCE)

# Constraints without the driving cell, whose delay write_timing_model
# would add to every arc
set ::rxbf_timing_view 1
read_sdc $::env(SDC_FILE)
set_parasitics_model
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $out/views/${design}_$corner.lib

# The abstract is the same at every corner, so the slow session writes it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
