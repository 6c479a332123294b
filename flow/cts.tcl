# Clock tree of the tile, then setup and hold repair against the built tree

source flow/backend_common.tcl
open_stage $out/4_place.odb 0
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Clock tree
# One tree from the clk pin reaches every register through the clock gates,
# the ring port registers included, so that the tile has a single insertion
# delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $reports/cts.rpt

# Legal placement of the tree buffers
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree
# The SDC measures the mean clock arrival at the registers only once the
# tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew_before_repair.rpt

# Setup repair at SS, then hold at FF
# The margin leaves room for flat timing, which reads hold inside a tile a
# few picoseconds worse than the tile alone.
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -placement

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Summary over both corners, setup from SS and hold from FF
report_tree $reports/cts_skew.rpt
report_slack_summary
report_design_area

write_db $out/5_1_cts.odb
