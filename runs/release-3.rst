release-3: make signoff from an empty build at 5972396
=======================================================

The release run, on a clean clone of main at 5972396 with an empty
``build/`` under /var/cache, the thread counts pinned::

   make -j2 signoff THREADS=10 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record

It ran from 18:39 to 21:25 UTC, 2 hours 46 minutes (``/usr/bin/time``:
639% of a CPU, 10.0 GB at the most). Both levels reached **SIGNOFF PASS**
in this one run, the tile's sign-off beside the cluster's back end. The
run's last step, the project's own checks, passed everything but flat
timing at FF, whose ring skew then read 33.1 ps on tile 1; that figure
came from a fault in the check, not in the layout (section "Own checks").
make therefore ended with exit status 2.

The run reproduced release-1 and its ECO exactly: the tile's ``6_eco.v``
and the cluster's ``6_eco.v`` are byte for byte those of release-1 with the
ECO at df12ace (``cmp``), the cluster's reports at global route and at the
filled layout are the same, and both sign-offs wrote the same figures, so
``runs/signoff.csv`` did not change under ``--record``. The thread count
of the tile's stages (10 here, 6 in release-1) left no trace in the
results. The picture of the signed-off cluster is therefore
``cluster-signoff-8.png``.

.. image:: cluster-signoff-8.png
   :width: 250

Stages
------

===============================  ===========================================
stage                            result
===============================  ===========================================
tile, synthesis to placement     18:39 to 18:41
tile clock tree, global route    18:43, 18:44; setup +0.24 ps, hold +6.02 ps at global route
tile detailed route              18:44 to 19:29 (45 minutes, 10 threads), 0 violations
tile final, ECO, GDS, views      19:30 to 19:33; ECO setup +10.7 ps, hold +4.8 ps; ring port registers 198.6 to 203.5 ps at SS, 116.4 to 123.2 ps at FF in the views
tile sign-off (tile-signoff-8)   19:33 to 19:47, beside the cluster: SIGNOFF PASS, 26 checks passed
cluster synthesis                18:39, beside the tile
cluster floorplan to placement   19:33 to 19:35, on the tile's final views
cluster clock tree               19:35 to 19:39
cluster global route             19:39 to 19:41; setup +12.10 ps, hold +15.01 ps; worst stop to tile 12.0 ps
cluster detailed route           19:41 to 20:11 (30 minutes, 8 threads), 0 violations
cluster filled layout            20:11; setup -1.9 ps at SS, hold -25.4 ps at FF, as release-1
cluster ECO                      20:12 to 20:41: 1 slew buffer, 176 hold buffers, every signal net routed from its guides in a session of its own (0 violations), then trims and swaps; setup +6.6 ps, hold +3.9 ps
cluster GDS and views            20:41 to 20:43
cluster sign-off (cluster-signoff-9)  20:43 to 21:08: SIGNOFF PASS, 28 checks passed
own checks (own-checks-6)        21:08 to 21:25: all pass but flat timing at FF (ring skew, see below)
===============================  ===========================================

Sign-off
--------

``signoff run signoff/rxbf_tile.toml -j 6 --record`` and
``signoff run signoff/rxbf_cluster.toml -j 6 --record``, from make::

   SIGNOFF PASS rxbf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxbf_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures in
place of comparing them. The cluster's ``levels`` check passed on the
tile's PASS of this run.

==============================  ==========================  ==========================
figure                          tile (tile-signoff-8)       cluster (cluster-signoff-9)
==============================  ==========================  ==========================
setup slack, SS / TT / FF       +10.7 / +180.4 / +266.8 ps  +6.6 / +156.7 / +222.7 ps
hold slack, SS / TT / FF        +16.8 / +13.1 / +4.8 ps     +21.4 / +18.6 / +3.9 ps
setup slack, scan shift, SS     +6,400 ps                   +4,657 ps
clock insertion, SS             214.0 ps, skew 45.3 ps      422.5 ps, skew 123.3 ps
``cfg_clk`` insertion, SS       -                           65.7 ps
port skew                       28.7 ps                     45.7 ps
clock slew (worst)              18.0 ps                     58.3 ps
placed cells                    18,694                      16,205 of the top (265,839 logic cells at both levels)
cell area, utilization          2,693.0 um2, 67.3%          2,269.0 um2 beside the tiles, 89.2%
die                             4,124.9 um2                 76,788 um2
wire length                     89,793 um                   179,819 um
IR drop                         0.17%                       1.03%
power on the workload, TT       2.01 mW                     41.6 mW (32.1 mW in the tiles)
router and DRC markers          0 and 0                     0 and 0
==============================  ==========================  ==========================

Own checks
----------

own-checks-6 is the run's own step, ``make -k own-checks OWN_FROM=signoff``
at 5972396 on the netlists and parasitics that the two sign-offs wrote:

==================================  =========================================
check                               result
==================================  =========================================
SLVT share                          tile 1.05%, top 1.44%: PASS
four-state simulation               PASS
floorplans                          tile and cluster PASS
scan shift                          tile 4 chains (698, 698, 698, 697), cluster 9 chains through the tiles (5,919 cycles, 8 lockup latches each on the tile chains), 0 mismatches: PASS
clock tree, sign-off's parasitics   PASS at SS, TT and FF: tile 214.0 ps with 45.3 ps of skew at SS; top register tree 421.9 ps with 123.3 ps of skew at SS, 275.6 ps with 81.5 ps at FF; tile pins within 21.0, 20.3 and 24.4 ps of their stops
flat timing, func                   SS: setup +6.6, hold +20.0, ring skew 28.5 ps, PASS. TT: +157.5, +13.1, 29.9 ps, PASS. FF: +223.8, +1.6, ring skew 33.1 ps on tile 1: FAIL
flat timing, scan shift             SS and TT PASS; FF ring skew 33.1 ps: FAIL
==================================  =========================================

The ring skew figure was the check's fault. It took a ring pair's skew as
the mean of the timer's setup and hold clock skews, and those carry the
check's clock uncertainty, 35 ps for setup and 8 ps for hold, so the mean
lay 13.5 ps above its value without the uncertainty, towards a late
launch. Two sessions of the check's loading steps at FF on release-1's
layout, which this run repeats, measured the pair ``u_stop_0/word[24]`` to
``u_tile_1/u_ring_port/captured[24]``: a setup clock skew of 96.1 ps with
the uncertainty and 61.1 ps without, a hold clock skew of -29.8 and
-21.8 ps (means 33.1 and 19.6 ps), and clock arrivals whose means (of the
latest and the earliest) differ by 26.0 ps, with the derate as without
it. The same offset shrank the pairs whose launch is early, such as tile
3's ``ring_out`` pairs. Commit ef9f1a8 takes the skew of a pair from the two
clock pins' mean arrivals (design review RR-4).

own-checks-7 is ``make flat-timing OWN_FROM=signoff OWN_THREADS=3`` at
ef9f1a8 on the same sign-off outputs, in the same clone, after the run:

==================================  =========================================
check                               result
==================================  =========================================
flat timing, func                   SS: setup +6.6, hold +20.0, ring skew 24.5 ps (tile 12). TT: +157.5, +13.1, 23.8 ps (tile 1). FF: +223.8, +1.6, 29.4 ps (tile 3, ``ring_out[50]`` to stop 3). All PASS
flat timing, scan shift             SS, TT and FF PASS, the same ring skews
==================================  =========================================

The ring skew of stop 0 to tile 1 at FF now reads 26.0 ps where it read
33.1, and the worst pair at FF is now a ``ring_out`` register of tile 3,
clocked early against stop 3, where the old figure named a pick-off pair
of tile 3 at 23.9 ps. ``scripts/test_flat_timing.py`` still fails on
its bad input (500 fF on tile 0's clock pin: 362.6 ps on tile 0), run at
ef9f1a8 on release-1's layout.

Hand-off
--------

``make handoff THREADS=4 CLUSTER_THREADS=4`` at ef9f1a8 on this run's
build, 21:50 to 21:55, after a first start had been stopped: both
read-backs PASS, with the figures of release-1's hand-off (cluster hold
+4.2 ps at its inputs at FF). The hand-off of release 1.0 is release-4's
(runs/release-4.rst).
