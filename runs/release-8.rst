release-8: make signoff from an empty build at 5e60db5, SIGNOFF PASS at both levels and every own check (release 1.1)
=====================================================================================================================

The release run of release 1.1, from a clean clone of main at 5e60db5 with
an empty ``build/`` under /var/cache, the thread counts pinned::

   make -j2 signoff THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14 SIGNOFF_RECORD=--record

It ran from 19:18:54 to 21:16:11 UTC and ended with exit code 0: 1 hour
57 minutes (7,037 s). Its first 37 minutes ran beside the end of release-7
(the cluster's sign-off and own checks). The tile reached its final views
at 19:54 (35 minutes; detailed route 19:23 to 19:52 on 14 threads), the
cluster its views after the ECO at 20:24 (global route done at 20:02,
detailed route at 20:10, the ECO with its route from the guides at 20:24),
the cluster's sign-off ended at 20:55 and the own checks and the power
breakdown at 21:16. Its ``runs/signoff.csv``, written by ``--record``, is
the one committed. Release-4 took 2 hours 38 minutes beside another run.

Repeats: the tile's 6_eco.odb and 6_eco.def equal release-7's byte for
byte (the tile GDS differs only in 424 bytes, which are the stream's date
fields); the cluster's placed database, 5_1_tree.odb, 5_1_cts.odb,
5_2_global.odb and 6_final.odb equal release-7's, so two runs of the tree
stage from one placed database wrote the same outputs. The cluster parts
from release-7 only in the ECO's ring trim (runs/cluster-eco-ring-1.rst),
whose figures it repeats.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-4 (ef9f1a8)
     - release-8 (5e60db5)
   * - tile sign-off
     - PASS, setup +10.7 ps, hold +4.8 ps
     - SIGNOFF PASS (26 checks), setup +13.25 ps, hold +5.96 ps
   * - cluster sign-off
     - PASS, setup +6.7 ps, hold +3.9 ps
     - SIGNOFF PASS (28 checks), setup +16.8 ps, hold +5.5 ps; at TT and
       FF setup +164.8 and +226.8 ps, hold +12.4 ps at TT and +20.8 ps at SS
   * - top register tree at SS
     - 421.5 ps insertion, 118.8 ps skew (sign-off)
     - sign-off: 508.3 ps mean arrival, 71.6 ps clock skew; own clock tree
       check over the 2,760 ``clk`` registers: 507.3 ps insertion, 29.8 ps
       skew (TT 389.6 / 25.4 ps, FF 322.9 / 27.0 ps)
   * - tile clock at SS
     - 214.0 ps insertion
     - 215.4 ps insertion, 37.1 ps skew
   * - hold buffers, tile
     - about 1,330
     - 407 at the tree (76 on scan paths), 420 after global route (82);
       89 end at scan inputs in the signed-off netlist
   * - hold buffers, top
     - about 2,400
     - 469 at the tree (263 on scan paths), 590 after global route (376),
       0 in the ECO; 402 end at scan inputs in the signed-off netlist
   * - ring skew, flat, SS / TT / FF
     - 23.6 / 25.5 / 28.2 ps
     - 19.7 / 16.1 / 17.7 ps (tile 1 at SS), 3,792 register pairs
   * - tile pins against their stops (own clock tree check)
     - within 30 ps
     - 19.6 / 12.9 / 13.0 ps at SS / TT / FF
   * - flat hold at FF, setup at SS
     - +3.3 ps, -
     - +4.8 ps, +16.8 ps
   * - power on the workload at TT
     - 41.6 mW
     - 39.63 mW (sign-off 39.6330 mW; power breakdown 39.6299 mW)
   * - static IR drop, tile / top
     - 0.17% / 1.02%
     - 0.16% / 0.74%
   * - SLVT share, tile / top
     - 1.05% / 1.39%
     - 0.93% / 1.51%
   * - placed cells, tile / top
     - 18,694 / 16,220
     - 17,566 / 13,814; cell area 2,601.1 / 2,050.6 um2
   * - scan shift simulation
     - pass
     - tile 4 chains, cluster 9 chains, 0 mismatches
   * - four-state simulation, floorplan checks
     - pass
     - pass

The ring register pairs by the cluster's own reports: 107.1 ps as built,
13.8 ps after the tree stage, 19.3 ps at global route, 30.7 ps on the
extracted layout before the ECO, 33.0 ps after its tap, stop and tile
trims and 19.1 ps after the ring trim::

   register taps early against the latest: 8 (north, south, rows 0 to 3, north and south gates; 1 step each)
   tiles early against their stops: 10 (0 4 5 6 7 8 9 10 11 14)
   ECO route: 0 violations after detailed routing
   ring trim: worst ring register pair 33.0 ps before, 19.1 ps after
   port register trim       setup WNS at SS    16.8 ps, hold WNS at FF     4.4 ps

Flat timing, worst pair of each corner::

   PASS  ring-skew-1  19.7 ps, u_tile_1/u_ring_port/ring_out[22]$_DFF_P_ to u_stop_1/word[22]$_DFFE_PN_ (capture later by 19.7 ps) (at most 30 ps)    (SS)
   FIGURE flat_ring_skew_ps 16.1    (TT)
   FIGURE flat_ring_skew_ps 17.7    (FF)

Power by group of cells (``make power-breakdown``, on sign-off's activity
and parasitics at TT):

.. list-table::
   :header-rows: 1

   * - group
     - tile (cells, mW)
     - top (cells, mW)
   * - clock network
     - 540, 0.699
     - 311, 2.131
   * - registers
     - 2,791, 0.460
     - 2,847, 3.166
   * - logic without hold buffers
     - 13,815, 0.803
     - 10,066, 2.617
   * - hold buffers (ending at scan inputs)
     - 420 (89), 0.012 (0.001)
     - 590 (402), 0.125 (0.057)
   * - tiles
     -
     - 16 x 1.974 = 31.590
   * - total
     - 17,566, 1.974
     - 39.630

Against release 1.1's targets: the ring skew (at most 25 ps), the hold
buffer counts (at most 1,200 in the top, 665 in a tile), the slack (no
level more than 5 ps below release-4's setup) and the repeat of the tree
stage are met. The power target of 39.5 mW is missed by 0.13 mW. The top
register tree skew is within 60 ps by the own check (29.8 ps) and not by
sign-off's clock skew figure (71.6 ps), whose span beyond the top's
``clk`` registers was not examined. Both stand in ``signoff/pending``.

``make handoff`` on this build after the run: both read-backs pass; the cluster's LEF and GDS agree on 210 pins and 402 shapes, its ports hold +4.8 ps at FF and +42.7 ps at SS by the read-back, and the tile's ports +6.0 ps at FF. The tile's views kept their files' modification times (19:53 to 19:54), so the hand-off no longer writes them again.

Picture: release-8.png is the routed cluster before the ECO (6_final),
from flow/cluster_final_image.tcl; it is the same layout as release-7's.
