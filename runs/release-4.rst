release-4: make signoff from an empty build at ef9f1a8
=======================================================

The release run of release 1.0, on a clean clone of main at ef9f1a8 with
an empty ``build/`` under /var/cache, the thread counts pinned::

   make -j2 signoff THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record

It ran from 20:01 to 22:40 UTC, 2 hours 38 minutes, beside release-3's cluster
stages, sign-off and own checks until 21:25 and beside their hand-off
after. **Both levels gave SIGNOFF PASS, and every own check passed**, the
ring skew by flat timing included: make ended with exit status 0. ef9f1a8
differs from release-3's commit only in ``scripts/flat_timing.tcl``
(design review RR-4).

Picture: ``release-4.png``, the cluster after the ECO, drawn by
``flow/cluster_final_image.tcl`` from this run's ``6_eco.odb``.

.. image:: release-4.png
   :width: 250

The tile is byte for byte release-3's (``6_eco.v``, the views' Liberty,
LEF and ring port figures, by ``cmp`` and ``md5sum``). The cluster is not:
its tree stage wrote four cells in the other orientation (``delaybuf_9_clk``
and ``delaybuf_10_clk``, ``hold4146`` and ``hold4695``: N against FN, S
against FS, by ``write_def`` of both runs' ``5_1_cts.odb``), although every
input of that stage had the same checksum. From global route on the two
runs part: 204,311 um of global wire against 204,302, and a different
filled layout. The tree stage, or the detailed placement inside it, is
therefore not repeatable to the bit on this machine under load.

Stages
------

===============================  ===========================================
stage                            result
===============================  ===========================================
tile, synthesis to placement     20:01 to 20:04
tile clock tree, global route    20:04 to 20:07; setup +0.24 ps, hold +6.02 ps at global route
tile detailed route              20:07 to 21:03 (56 minutes, 6 threads, beside release-3), 0 violations
tile final, ECO, GDS, views      21:03 to 21:05; setup +10.7 ps, hold +4.8 ps
tile sign-off (tile-signoff-9)   21:05 to 21:15, beside the cluster: SIGNOFF PASS, 26 checks passed
cluster synthesis                20:01, beside the tile
cluster floorplan to placement   21:05 to 21:08, on the tile's final views
cluster clock tree               21:08 to 21:11; 19 stop delay steps, 16 tile delay steps, 2,059 hold buffers; setup +14.23 ps, hold +13.84 ps
cluster global route             21:11 to 21:13; 13 repair buffers, 170 hold buffers, 1 tile delay step; setup +11.83 ps, hold +15.01 ps; worst stop to tile 12.1 ps
cluster detailed route           21:13 to 21:32 (19 minutes, 8 threads), 0 violations
cluster filled layout            21:33; setup +3.7 ps at SS, hold -20.2 ps at FF; 4 slew misses
cluster ECO                      21:33 to 21:56: 4 slew buffers, 171 hold buffers; every signal net routed from its guides in a session of its own, 0 violations; then 8 tile clock swaps, 3 port register swaps, no threshold swap; setup +6.7 ps, hold +3.9 ps
cluster GDS and views            21:56 to 21:57
cluster sign-off (cluster-signoff-10)  21:57 to 22:22: SIGNOFF PASS, 28 checks passed
own checks (own-checks-8)        22:22 to 22:40: every check passes
===============================  ===========================================

Sign-off
--------

``signoff run signoff/rxbf_tile.toml -j 6 --record`` and
``signoff run signoff/rxbf_cluster.toml -j 6 --record``, from make::

   SIGNOFF PASS rxbf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxbf_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures to ``runs/signoff.csv``, which this record
commits: the cluster's rows moved from release-1's (cell area 2,269.04 to
2,270.14 um2, setup 6.635 to 6.724 ps, hold 3.916 to 3.894 ps, wire
179,819 to 179,783 um, power 41.630 to 41.629 mW); the tile's did not.

==============================  ==========================  ==========================
figure                          tile (tile-signoff-9)       cluster (cluster-signoff-10)
==============================  ==========================  ==========================
setup slack, SS / TT / FF       +10.7 / +180.4 / +266.8 ps  +6.7 / +156.3 / +221.4 ps
hold slack, SS / TT / FF        +16.8 / +13.1 / +4.8 ps     +26.1 / +20.0 / +3.9 ps
setup slack, scan shift, SS     +6,400 ps                   +4,660 ps
clock insertion, SS             214.0 ps, skew 45.3 ps      421.5 ps, skew 118.8 ps
``cfg_clk`` insertion, SS       -                           65.7 ps
port skew                       28.7 ps                     45.1 ps
clock slew (worst)              18.0 ps                     58.7 ps
placed cells                    18,694                      16,220 of the top (265,839 logic cells at both levels)
cell area, utilization          2,693.0 um2, 67.3%          2,270.1 um2 beside the tiles, 89.2%
die                             4,124.9 um2                 76,788 um2
wire length, vias               89,793 um, 197,643          179,783 um, 166,047
IR drop                         0.17% (1.19 mV)             1.02% (7.13 mV)
power on the workload, TT       2.01 mW                     41.6 mW (32.1 mW in the tiles)
router and DRC markers          0 and 0                     0 and 0
==============================  ==========================  ==========================

Own checks (own-checks-8)
-------------------------

The run's own step, ``make -k own-checks OWN_FROM=signoff`` at ef9f1a8 on
the netlists and parasitics that the two sign-offs wrote:

==================================  =========================================
check                               result
==================================  =========================================
SLVT share                          tile 1.05%, top 1.39%: PASS
four-state simulation               PASS
floorplans                          tile and cluster PASS (channels 2.064 um)
scan shift                          tile 4 chains (698, 698, 698, 697 cells), cluster 9 chains (351 to 359 cells, and 87), 0 mismatches: PASS
clock tree, sign-off's parasitics   PASS at SS, TT and FF: tile 214.0 ps with 45.3 ps of skew at SS; top register tree 420.9 ps with 118.8 ps of skew at SS, 327.0 ps with 89.9 ps at TT, 274.7 ps with 76.5 ps at FF; tile pins within 20.3, 21.8 and 24.0 ps of their stops
flat timing, func                   SS: setup +6.7, hold +19.9, ring skew 23.6 ps (tile 12). TT: +157.5, +13.1, 25.5 ps (tile 1). FF: +222.9, +3.3, 28.2 ps (tile 3, ``ring_out[48]`` to stop 3). All PASS
flat timing, scan shift             SS, TT and FF PASS, the same ring skews
==================================  =========================================

The ring skew passes by 1.8 ps at FF. Tile 3 again has the worst pair, a
``ring_out`` register clocked early against stop 3; design review RR-5
gives the cause.

Hand-off
--------

``make handoff THREADS=6 CLUSTER_THREADS=8`` at ef9f1a8 on this run's
build, 22:41 to 22:47 (350 s). It first wrote the tile's views again, to
the same bytes (``md5sum`` against release-3's): the cluster's view stage
gives the stamps of its prerequisites its own settings, so the tile's
view stamp reads differently when make reaches it from the cluster's
side. Every view was then read back in fresh KLayout and OpenSTA
sessions, and both levels PASS:

* Cluster: GDS and LEF agree on 210 pins and 402 shapes, the supply pins
  ``VDD`` and ``VSS`` on M8 and M9, the LEF obstructs M1 to M9, the 16 tile
  instances match the tile's own GDS and LEF, and the pin order has 324
  rows (north 37, east 86, south 85, straps over the die 116).
* Tile: 216 pins and 250 shapes in both, supply pins on M6; its port
  slack as tile-signoff-9 (setup +10.7 ps at SS, hold +4.8 ps at FF).
* Worst slack at the cluster's ports, from its netlist, Liberty of the
  tiles, SPEF and the SDC of each mode and corner (ps)::

     corner  mode          setup in  setup out   hold in  hold out
     SS      func              16.7      304.8      40.1      81.5
     SS      scan_shift      6402.7     6429.4      40.1      54.7
     TT      func             157.5      362.1      24.4      53.6
     TT      scan_shift      6584.5     6560.6      24.4      38.8
     FF      func             222.9      391.5       8.1      39.2
     FF      scan_shift      6634.9     6637.4      12.6      26.7

The views of the cluster state these clock tree paths from each clock pin
(min / max, ps, rise): ``clk`` 333.0 / 260.9 at SS, 260.8 / 203.8 at TT,
220.3 / 171.8 at FF; ``cfg_clk`` 44.6 / 50.7, 34.0 / 38.6, 28.0 / 32.0.
