backend-dev-1: first clock trees and global routes (development runs)
=====================================================================

These runs brought up the back-end stages (flow/cts.tcl, flow/route.tcl,
flow/cluster_cts.tcl, flow/cluster_route.tcl) on the placements of
tile-place-1 and cluster-place-1, before scan was inserted. They were made in
scratch folders and are not the databases of a release. No level was
routed to the end and no whole sign-off run was made in this session.

Tile
----

The tree was built with its wires estimated on M5, one tree for every
register including those behind clock gates. From the reports after the
tree (``cts_skew.rpt``)::

    242.69 source latency u_control/start_stage2$_SDFF_PN0_/CLK ^
   -102.56 target latency u_cmac/u_operand_gate.u_icg/CLK ^
    175.13 setup skew

The largest skew is between ordinary registers and the clock pins of the
gates, which sit one level higher in the tree. After timing repair the global
route of the tile gave::

   worst slack max -0.04
   worst slack min 6.03

Detailed routing was still in its second optimisation pass when the session
closed, with 572 violations left at 30% of the pass and about 6 minutes for
each tenth of the die on 6 threads. It has to be repeated on the placement
with scan.

Cluster
-------

The top's tree was balanced to the tile's insertion delay from its view (195.1
ps at SS and 93.5 ps at FF), so that each tile's clock pin plus that delay
meets the mean arrival at its stop registers. From ``cts_tiles.rpt``, nominal
delays with placement parasitics::

   tile insertion from the view: SS 195.1, FF 93.5
   worst stop to tile skew 27.8 ps

Every tile is within the 30 ps of the specification at both corners on this
estimate, tile 8 at FF being the worst (-27.8 ps). Flat timing with extracted
parasitics has to confirm it. The global route of the cluster then gave::

   worst slack max 0.90
   worst slack min -120.84
   tns min -118882.69

Setup closes, but hold at FF misses by up to 121 ps on many endpoints, so
hold repair must precede detailed routing. The worst endpoints listed in
``grt_hold_ff.rpt`` are stop registers::

   u_stop_6/word[1]$_DFFE_PN_/D (DFFHQNx1_ASAP7_75t_L)  403.04  308.88  -94.17 (VIOLATED)
   u_stop_2/word[72]$_DFFE_PN_/D (DFFHQNx1_ASAP7_75t_L)  402.11  312.34  -89.77 (VIOLATED)

Their paths were not yet traced to tell whether the launch is the previous
stop or the tile's ``ring_out`` as the placement-stage view states it.
