cluster-route-5: the cluster again on tile views with the right clock paths
===========================================================================

Flat timing of cluster-route-4 read the ring skew at up to 61.8 ps at SS,
where the flow's own balance had the tiles within 17.3 ps of their stops.
The tile's views were wrong: the view stage read the SDC, whose port budgets
ask for arrivals, before extracting, and the timer kept the net models of
that moment. In a session of its own the tile's ``ring_inject`` register
read 185.0 ps at SS that way and 221.1 ps with the SDC and the SPEF read
again, and the view stated the same early clock path:

=========================================  ============  =============
figure (ps)                                 before        after the fix
=========================================  ============  =============
ring port registers at SS                   162.3-185.0   197.8-221.1
ring port registers at FF                   91.7-110.5    116.3-143.0
clock tree path of the SS view (max)        185.1         221.4
=========================================  ============  =============

The view stage now reads the SDC and the parasitics again after the
extraction (commit 0131953). The tile's layout is unchanged, so its views
were written again from tile-route-2's 6_eco.odb, and the cluster ran from
its floorplan to GDS on them, on 6 threads beside cluster-signoff-5::

   make cluster-gds cluster-views-final CLUSTER_DIR=build/rxbf_cluster_v2 CLUSTER_TILE_VIEW_DIR=build/tile_views_v2

The views in that folder are byte for byte the ones that ``make
tile-views-final`` writes into the tile's own folder at this commit. The
synthesis is that of cluster-route-4.

Stages
------

==========================  ================================================
stage                       result
==========================  ================================================
placement                   setup +12.52 ps, 68,036 um2 with the tiles
scan enable tree            41 placement buffers out, 80 group buffers in
stop trees                  50 bands in 17 stops, 14 stop delay buffers
tree and repair             setup +16.6 ps, hold +13.6 ps, 1,976 hold buffers
global route and repair     setup +9.8 ps, hold +15.0 ps, no overflow; 8
                            slew misses repaired, 103 hold buffers, a delay
                            buffer in front of every tile
detailed route              4,721, 747, 394, 57, 2, 2, 0 violations, 36 min
extracted, before the ECO   setup -0.3 ps at SS, hold -6.3 ps at FF
ECO                         no slew, capacitance or fanout miss; tile trim
                            12 swaps; port register trim 3 swaps; 45
                            threshold swaps; setup +15.5 ps, hold +2.0 ps
==========================  ================================================

Clock figures
-------------

==================================  ==========  ============  =========  =========
figure (ps, SS and FF)              tree stage  global route  extracted  after ECO
==================================  ==========  ============  =========  =========
widest stop spread                  2.5         5.1           7.4        7.4
tile pins against their stops       17.7        15.5          9.1        7.6
==================================  ==========  ============  =========  =========

With the right figures, every tile was early by more than half a buffer at
global route and took one there, and the ECO's trim, which swaps the
flavour of each tile's delay buffers against both corners at once, brought
the worst tile from 9.1 to 7.6 ps. The ring skew itself is flat timing's,
in the own checks.

The layout picture is ``cluster-route-5.png``.
