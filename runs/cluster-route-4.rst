cluster-route-4: the cluster on the final tile views, with its trees built from the placement
=============================================================================================

The release build of this session: synthesis of the RTL with the beam port
closing from reset stage 1, then floorplan to GDS on the routed tile's
final views (tile-route-2 after its ECO), on 8 threads beside the tile's
sign-off, through ``make -j2 signoff``. Placement, tree and routes ran with
commit 44c7cf6's scripts. The ECO ran twice: with 44c7cf6 (cluster-signoff-3
judged that layout) and again with ca39920, which adds the port register
trim (cluster-signoff-4).

Stages
------

==========================  ================================================
stage                       result
==========================  ================================================
placement                   setup +8.34 ps, 68,021 um2 with the tiles
scan enable tree            40 placement buffers out, 76 group buffers in
stop trees                  50 bands in 17 stops, 19 stop delay buffers
tree and repair             setup +17.2 ps, hold +13.7 ps, 2,317 hold buffers
global route and repair     setup +10.6 ps, hold +15.0 ps, no overflow;
                            9 slew misses repaired (25% margin), 459 hold
                            buffers, 2 tiles given a delay buffer
detailed route              5,166, 856, 402, 13, 1, 0 violations, 29 min
extracted, before the ECO   setup -38.4 ps at SS, hold -4.0 ps at FF
ECO (44c7cf6)               no slew, capacitance or fanout miss; tile trim 1
                            swap; 30 threshold swaps; setup +4.0, hold +3.0
==========================  ================================================

Detailed routing took 29 minutes on 8 threads, against 55 minutes for
cluster-route-2 on 8 to 12 shared threads.

The one setup miss after extraction was a single endpoint (TNS equal to
WNS), which six rounds of swaps closed. The worst setup path after the ECO
ends at ``u_ingest.smp_ready`` (+4.0 ps), the north port. The path from
``rst_n`` across the die is gone, since the beam port now closes from
stage 1. ``beam_valid`` is not among the five worst endpoints of ``clk``
after the ECO, which all have at least 3.98 ps.

Clock figures
-------------

==================================  ==========  ============  ==========
figure (ps, SS unless said)         tree stage  global route  extracted
==================================  ==========  ============  ==========
widest stop spread                  2.2         5.0           6.2
tile pins against their stops       10.2        10.4          17.3
==================================  ==========  ============  ==========

The tiles come out 10 to 17 ps early on extracted parasitics, where global
route had them within 10.4 ps. The ECO's trim found only one swap that
helped: most tiles' delay buffers were already the slowest flavour, or the
tile had none. The figures on the ring itself are flat timing's, in the own
checks of the release run.

Electrical
----------

The ECO's check on the extracted layout, with ``scan_en`` free, found no
slew, capacitance or fanout miss::

   eco_electrical_before    slew 0, capacitance 0, fanout 0

and sign-off's electrical check passed (cluster-signoff-3).

The layout picture is ``cluster-route-4.png``.
