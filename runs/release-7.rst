release-7: make signoff from an empty build at df5e666, SIGNOFF PASS at both levels, ring skew missed at SS
============================================================================================================

A release run of release 1.1 from a clean clone of main at df5e666 with an
empty ``build/`` under /var/cache, the thread counts pinned::

   make -j2 signoff THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14 SIGNOFF_RECORD=--record

It ran from 17:54:46 to 19:55:50 UTC, 2 hours 1 minute (7,264 s), of which
the last 37 minutes ran beside the start of release-8. The tile reached
its final views at 18:31 (36 minutes), and its views, its GDS and every
figure below of the tile equal release-6's. The cluster's tree stage wrote
the same 5_1_tree.odb, 5_1_cts.odb and scan chains, byte for byte, as the
development build of cluster-tree-pairs-1, and its 6_final.odb is that
build's too (runs/cluster-eco-ring-1.rst). make stopped with exit code 2
after the own checks, on the two failures below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-4 (ef9f1a8)
     - release-7 (df5e666)
   * - tile sign-off
     - PASS, setup +10.7 ps, hold +4.8 ps
     - PASS (26 checks), setup +13.25 ps, hold +5.96 ps
   * - cluster sign-off
     - PASS, setup +6.7 ps, hold +3.9 ps
     - PASS (28 checks), setup +16.8 ps, hold +6.1 ps
   * - top register tree at SS (own clock tree check)
     - 421.5 ps insertion, 118.8 ps skew
     - 509.4 ps insertion, 27.5 ps skew (TT 390.8 / 21.6 ps, FF 323.6 / 24.5 ps)
   * - tile clock at SS
     - 214.0 ps insertion
     - 215.4 ps insertion, 37.1 ps skew
   * - hold buffers, tile
     - about 1,330
     - 407 at the tree (76 on scan paths), 420 after global route (82)
   * - hold buffers, top
     - about 2,400
     - 469 at the tree (263 on scan paths), 590 after global route (376), 0 in the ECO
   * - ring skew, flat, SS / TT / FF
     - 23.6 / 25.5 / 28.2 ps
     - 32.4 / 20.6 / 16.1 ps: FAIL at SS, tiles 1 and 15
   * - tile pins against their stops (own clock tree check, SS)
     - within 30 ps
     - FAIL: tile 1 34.4 ps, tile 15 32.3 ps
   * - power on the workload at TT
     - 41.6 mW (sign-off)
     - 39.63 mW (sign-off 39.6331 mW)
   * - SLVT share, tile / top
     - 1.05% / 1.39%
     - 0.93% / 1.55%
   * - scan shift simulation
     - pass
     - tile 4 chains, cluster 9 chains, 0 mismatches

The ring register pairs by the cluster's own reports: 107.1 ps as built,
13.8 ps after the tree stage, 19.3 ps at global route, 30.7 ps on the
extracted layout before the ECO and 33.0 ps after it. Flat timing::

   FAIL  ring-skew-1   32.4 ps, u_stop_0/word[52]$_DFFE_PN_ to u_tile_1/u_ring_port/captured[52]$_DFF_P_ (capture earlier by 32.4 ps) (at most 30 ps)
   FAIL  ring-skew-15  32.4 ps, u_tile_15/u_ring_port/ring_out[22]$_DFF_P_ to u_stop_15/word[22]$_DFFE_PN_ (capture later by 32.4 ps) (at most 30 ps)

Every other tile read 14.7 ps at most at SS. The cause, the ECO's tap
steps of rows 0 and 1 coming out later than predicted, and its fix are in
runs/cluster-eco-ring-1.rst. Release-7 is no release: both levels pass
sign-off, but two own checks fail.

Power by group of cells (``make power-breakdown``, on sign-off's activity
and parasitics at TT; each total within 0.01% of sign-off's):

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
     - 2,847, 3.167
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

The power breakdown counts a hold buffer as a scan one by the inputs at the
end of its chain on the signed-off netlist (89 in the tile), the flow's
report by the same rule at global route (82).

Picture: release-7.png is the routed cluster before the ECO (6_final),
from flow/cluster_final_image.tcl.
