own-checks-3: the project's own checks on cluster-route-4 and -5, and the hand-off read-back
============================================================================================

``make -k own-checks OWN_FROM=signoff`` ran on the netlists and parasitics
of tile-signoff-6 with cluster-signoff-5 (cluster-route-4) and with
cluster-signoff-6 (cluster-route-5), and the clock tree check again on the
flow's extraction (``OWN_FROM=final``), on 3 threads each.

=====================================  ======================  ======================
check                                  cluster-route-4         cluster-route-5
=====================================  ======================  ======================
SLVT share, tile and top               1.04%, 1.48% PASS       1.04%, 1.44% PASS
four-state simulation                  PASS                    PASS
floorplan, tile and cluster            PASS                    PASS
scan shift, tile                       PASS (826 cycles)       PASS
scan shift, cluster                    PASS (6,047 cycles)     PASS (6,047 cycles)
flat setup at SS, TT, FF (func)        -13.8, +121.7, +191.6   +14.7, +145.6, +211.4
flat hold at SS, TT, FF (func)         +19.3, +2.0, -13.8      +19.4, +13.0, -2.5
ring skew at SS, TT, FF                61.8, 55.0, 50.7        32.8, 32.6, 38.2
clock tree, sign-off's parasitics      cannot read (FAIL)      cannot read (FAIL)
clock tree, flow's extraction          tile PASS; tile pins    PASS: tile pins 17.9,
                                       up to 47.9 ps (FAIL)    14.6, 17.0 ps
=====================================  ======================  ======================

The cluster's shift simulation ran 9 chains of 6,047 cycles through both
levels' final netlists with 0 mismatches on each layout, in 23 minutes.

The clock tree check reads each level's SPEF into the database that
sign-off wrote, and fails when a net is not found::

   clock tree tile SS: FAIL, the parasitics do not fit build/signoff/rxbf_tile/layout/final.odb: WARNING STA-1650] build/signoff/rxbf_tile/parasitics/SS.spef line 56228, net clknet_3_7__leaf_u_cmac/operand_clk not found.

The nets it misses hold a slash in their names (the tree's nets behind the
kept modules' clock gates). On the flow's own database and SPEF the check
runs, and on cluster-route-5 it passes at every corner: register tree
422.4 ps of insertion with 110.9 ps of skew at SS, 272.5 ps with 80.1 ps at
FF. On cluster-route-4 it reads the tile pins up to 47.9 ps from their
stops, as flat timing does, since it now takes the corrected ring port
figures.

On cluster-route-5 the ring skew misses on tiles 0 and 4 at SS (31.5 and
32.8 ps), and at FF also on tiles 11 and 13 (up to 38.2 ps), every time
between a tile's ``ring_inject`` register, which sits 23 ps after the
tile's other ring port registers, or its capture registers, and the stop.
Flat arrivals at SS put tile 0's ring port registers some 13 ps later
against its stop than the flow's balance, which times the tile by its
view: the tile's clock pin carries its internal wire and sees a real slew
in flat timing, not in the view. The five flat hold misses at FF run from
a tile's ``ring_out`` registers to its stop.

Hand-off
--------

``make handoff CLUSTER_DIR=build/rxbf_cluster_v2 CLUSTER_TILE_VIEW_DIR=build/tile_views_v2``
gathered the views of tile-route-2 and cluster-route-5 and read each back
in fresh sessions: both levels PASS. The cluster's GDS and LEF agree on
210 pins and 246 shapes, the tile cell inside the cluster matches the
tile's own GDS and LEF, the LEF obstructs M1 to M9, and OpenSTA reads the
netlist, Liberty, SPEF and SDC of each corner and mode with every loaded
net annotated. Worst slack at the cluster's ports (ps)::

   corner  mode          setup in  setup out   hold in  hold out
   SS      func              30.9      282.9      41.2      85.5
   TT      func             151.6      347.2      22.2      60.1
   FF      func             212.3      383.2       4.6      41.6
