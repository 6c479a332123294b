release-1: make signoff from an empty build at 06af499
=======================================================

The release run, on a clean clone of main at 06af499 with an empty
``build/``::

   make -j2 signoff THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record

It started at 12:53 UTC. The tile went to GDS, views and a whole sign-off
with SIGNOFF PASS. The cluster went to its filled layout, whose extraction
read hold at -25.4 ps at FF, more than threshold swaps can mend, and the run
was stopped at 15:50 during the cluster's ECO. The ECO gained delay buffers
for hold and a fallback for the router's DRT-1231 (commits 4183331 and
2c366bb), and it ran again on this run's filled cluster at 2c366bb, followed
by the cluster's GDS, views, whole sign-off and the own checks, each with
the command that make gives it (section "The cluster's ECO at 2c366bb"). A
second run from an empty build at 4183331 (release-2) started at 15:16 and
was stopped at 15:54 in the tile's detailed route, to leave the cores to
that ECO; it decided nothing and has no record of its own.

Pictures: ``release-1-tile.png`` (the tile's final layout),
``release-1.png`` (the cluster's filled layout before the ECO, from the
final stage) and ``cluster-signoff-8.png`` (the cluster after the ECO at
df12ace, the signed-off layout, drawn by ``flow/cluster_final_image.tcl``
from its ``6_eco.odb``).

.. image:: cluster-signoff-8.png
   :width: 250

What changed since cluster-route-5
----------------------------------

* The tile's ``ring_inject`` register, the one ring port register on the
  free clock, hung at the end of the register tree 21 ps after the 160
  ring port registers behind the port's clock gates (tile-route-2's view at
  SS). The tree stage now moves it onto the net of those gates and puts
  delay buffers in front of it up to their mean arrival (``flow/cts.tcl``,
  commit 58970db).
* A register that the tree builder leaves more than 30 um from the driver
  of a branch net that feeds leaf buffers moves to the nearest leaf of its
  tree (``flow/cluster_cts.tcl``). On cluster-route-5 such a register's
  clock pin slewed 71.3 ps at TT against 60 ps.
* The cluster's supply pins are its M8 and M9 straps (commit 06af499).

The tile
--------

===============================  ===========================================
stage                            result
===============================  ===========================================
synthesis to placement           12:53 to 12:56; setup +4.67 ps at placement, 61% utilization
clock tree                       ``ring_inject``: 249.3 ps on the tree, 235.3 ps after 4 delay buffers, gated ring port registers 236.7 ps (placement estimate, nominal); setup +3.49 ps, hold +5.07 ps, 1,273 hold buffers
global route                     setup +0.24 ps, hold +6.02 ps, 57 hold buffers
detailed route                   12:58 to 14:12 (6 threads, beside CI and trials), 0 violations
filled layout, extracted         setup +10.7 ps at SS, hold +2.0 ps at FF
ECO                              no electrical miss; 337 threshold swaps; setup +10.7 ps, hold +4.8 ps (its target of 8 ps was not reached on 27 endpoints)
views                            ring port registers 198.6 to 203.5 ps at SS, 146.0 to 152.2 ps at TT, 116.4 to 123.2 ps at FF (tile-route-2: 197.8 to 221.1, 145.6 to 170.7, 116.3 to 143.0)
sign-off (tile-signoff-7)        14:17 to 14:33, SIGNOFF PASS, 26 checks passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record (written)
===============================  ===========================================

Sign-off figures of the tile (``build/signoff/rxbf_tile/report.json``):

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, SS / TT / FF       +10.7 / +180.4 / +266.8 ps
hold slack, SS / TT / FF        +16.8 / +13.1 / +4.8 ps
clock insertion, SS             214.0 ps, skew 45.3 ps
port skew                       28.7 ps
clock slew (worst)              18.0 ps
placed cells                    18,694
cell area, utilization          2,693.0 um2, 67.3%
die                             4,124.9 um2 (90.936 x 45.36 um)
wire length                     89,793 um
IR drop                         0.17% (1.19 mV)
power on the workload, TT       2.01 mW
DRC, LVS                        0 violations, clean
==============================  ==========================

The cluster to its filled layout
--------------------------------

===============================  ===========================================
stage                            result
===============================  ===========================================
floorplan to placement           14:16 to 14:19; setup +1.93 ps, 68,038 um2 with the tiles
scan enable tree                 2,819 loads, 40 placement buffers out, 80 group buffers in
register tree                    one register moved off a branch (``u_reg_core.u_port_reset.meta``, 3.8 um to its new leaf)
stop trees                       50 bands in 17 stops, 19 stop delay steps, widest stop spread 2.1 ps
tile balance at the tree         16 tile delay steps; worst stop to tile 12.6 ps (placement estimate)
tree and repair                  setup +14.23 ps, hold +13.84 ps, 2,059 hold buffers
global route                     setup +12.10 ps, hold +15.01 ps, 153 hold buffers, 1 tile delay step; worst stop to tile 12.0 ps, widest stop spread 6.0 ps
detailed route                   14:27 to 14:59 (8 threads), 0 violations
filled layout, extracted         setup -1.9 ps at SS, hold -25.4 ps at FF (TNS -1,314 ps); worst stop to tile 16.4 ps, widest stop spread 6.8 ps
===============================  ===========================================

The hold misses run from the beam output registers ``spine2_word`` into
the output FIFO's ``stored`` registers. At FF the launching register is
clocked at 236.2 ps and the capturing one at 317.1 ps: the FIFO entry's
clock gate hangs behind a BUFx12f that the tree's clock net repair put on
a long wire from its leaf (``wire2610``, 57.9 ps), and the gate's own
delay is 59.1 ps at a 24 ps input slew. Global route had read this path
some 40 ps shorter. The data path holds one hold buffer and an inverter,
both already in the slowest flavour, so the ECO's swaps could not reach
the miss.

The ECO of the old commit then stopped three times on DRT-1231 in its
incremental route, each about 16 minutes in: twice on
``u_row_3/wr_data[15]`` and ``u_beam_output.spine2_word[9]``, once on
``u_beam_output.g_entry[3].stored[26]/SE``. A trial of the new hold repair
on the same layout stopped on the same two pins.

The cluster's ECO at 2c366bb
----------------------------

The ECO ran on this run's ``6_final.odb`` and ``6_final.spef`` with the
command that make gives the stage, on 14 threads, from 15:55 to 16:24
(``build/rxbf_cluster/logs/6_eco.log``):

==============================  ============================================
step                            result
==============================  ============================================
before                          setup -1.9 ps at SS, hold -25.4 ps at FF; 4 slew misses
electrical and hold repair      1 buffer for slew; 98 hold endpoints, 176 hold buffers; 353 nets to route
incremental route               stopped on DRT-1231 (``u_row_3/wr_data[15]``, ``u_beam_output.spine2_word[9]``) after two iterations
route from the guides           every one of 17,049 signal nets lost its wires; the router ended with 202 violations (191 metal spacing on M1 and M2, 8 shorts, 3 cut spacing), most beside the gated clocks of the ingest FIFO entries at the north edge
extracted                       setup +6.6 ps, hold +2.9 ps; no slew, capacitance or fanout miss
tile clock trim                 5 swaps; worst stop to tile 14.8 ps
port register trim              11 swaps; hold +3.9 ps
threshold swaps                 none needed: setup +6.6 ps at SS, hold +3.9 ps at FF
==============================  ============================================

The hold repair did what it was for. The route did not: the second
``detailed_route`` of the session started from the first one's state with
its 202 violations, and its iterations left them as they were, so the
layout that this ECO wrote breaks the spacing rules in 202 places.

cluster-signoff-7: the whole sign-off of that layout
----------------------------------------------------

``signoff run signoff/rxbf_cluster.toml -j 12 --record`` at 2c366bb, after
the cluster's GDS and views were written with make's commands, 16:25 to
16:43: SIGNOFF FAIL, 25 checks passed; failed: routing, drc, clocks; not
applicable: lock, frozen, antenna, rebuilt, faults, record (written). The
tile's PASS on the same GDS counts in ``levels``.

* routing and DRC: 10,088 router markers and 11,418 DRC markers, most of
  them ``Min_Area`` on M2 to M6 and ``Corner_Spacing`` on M2 to M5, with
  sign-off's note "no wire has a patch: extract_parasitics drops them, so
  write the database and the DEF before it".
* clocks: every item passes; the check fails only because the pending row
  for the clock pin slew of cluster-route-5 no longer matches a miss
  ("nothing fails under the pending row ...: remove the row"). The worst
  clock slew is 58.3 ps against 60 ps, so the move of the stray register
  off its branch holds.

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, SS / TT / FF       +6.6 / +153.5 / +218.9 ps
hold slack, SS / TT / FF        +21.4 / +18.6 / +3.9 ps
setup slack, scan shift, SS     +4,657 ps
clock insertion, SS             422.5 ps, skew 123.3 ps
port skew                       45.7 ps
clock slew (worst)              58.3 ps
placed cells of the top         16,205 (11,599 logic cells)
cell area, utilization          2,269.0 um2 beside the tiles, 89.2%
die                             76,788 um2
wire length                     179,815 um
IR drop                         1.03%
power on the workload, TT       41.6 mW
==============================  ==========================

own-checks-4: the own checks on that sign-off's output
------------------------------------------------------

``make -j4 -k own-checks OWN_FROM=signoff`` on the netlists and parasitics
that tile-signoff-7 and cluster-signoff-7 wrote, 16:43 to 17:08:

==================================  =========================================
check                               result
==================================  =========================================
SLVT share                          tile 1.05%, top 1.44%: PASS
four-state simulation               PASS
floorplans                          tile and cluster PASS (channels 2.064 um)
scan shift                          tile and cluster PASS
clock tree, sign-off's parasitics   PASS at SS, TT and FF (it now reads sign-off's netlist): tile 214.0 ps with 45.3 ps of skew at SS; top register tree 421.9 ps with 123.3 ps of skew at SS, 275.6 ps with 81.5 ps at FF; tile pins within 21.0, 20.3 and 24.4 ps of their stops at SS, TT and FF
flat timing, func                   ring skew 28.5 ps at SS, 29.9 ps at TT, 33.1 ps at FF (tile 1; tile 13 29.3 ps): FAIL at FF; hold +20.0, +13.1, +1.6 ps; setup -10.9 ps at SS (FAIL), +141.9, +214.1 ps
==================================  =========================================

The setup miss at SS is flat timing's, not the design's: the project SDC
read flat took the register nearest the mean clock arrival over the tiles'
registers too (``u_tile_14/u_ring_port/ring_out[23]``, clocked at
476.1 ps), where sign-off takes it among the top's. With the SDC written
with sign-off's reference register, flat setup at SS reads +6.6 ps, as
sign-off (commit d4ed8e2; a run of ``scripts/flat_timing.tcl`` at SS on the
same inputs).

The ring skew misses at FF on tile 1, between stop 0 and the tile's
capture registers: the tile's clock is early. The balance leaves a tile up
to 12.5 ps early at global route, and the ECO's trim only swaps the
flavours of the delay buffers already in front of a tile; tile 1 stood
9.3 ps early at FF in the flow's own figure before the ECO.

A fresh route of the ECO's layout (trial at 7ff48f5)
----------------------------------------------------

``flow/eco_route.tcl`` as first written read the layout that the ECO at
2c366bb wrote, to route it again in a session of its own and write it
before extracting it. On release-1's cluster the router stopped with
``checkConnectivity break, net smp_data[1]`` and a segmentation fault
(exit 139) about eight minutes in. That route was given up.

The cluster's ECO at df12ace: cluster-signoff-8
-----------------------------------------------

At df12ace the ECO no longer routes in its own session: once its repair
has changed the layout, every signal net loses its wires and keeps its
guides, ``flow/eco_route.tcl`` routes the layout from the guides in a
session of its own as the route stage does, fills it, writes it and only
then extracts it, and ``flow/eco_timing.tcl`` runs again on that layout
for the clock trims and the swaps. It ran on release-1's ``6_final.odb``
with make's command for the stage, on 14 threads, from 16:54 to 17:17:

==============================  ============================================
step                            result
==============================  ============================================
before                          setup -1.9 ps at SS, hold -25.4 ps at FF; 4 slew misses
repair                          1 buffer for slew; 98 hold endpoints, 176 hold buffers; 353 nets changed
route from the guides           every signal net; 0 violations after detailed routing (about 20 minutes)
extracted, second session       setup +6.6 ps, hold +2.9 ps; no slew, capacitance or fanout miss
tile clock trim                 5 swaps
port register trim              11 swaps; hold +3.9 ps
threshold swaps                 none needed
==============================  ============================================

The cluster's GDS and views followed with make's commands, and then its
whole sign-off, ``signoff run signoff/rxbf_cluster.toml -j 12 --record``
at 0559d55 (whose pending list no longer holds the clock slew row), 17:18
to 17:38: **SIGNOFF PASS rxbf_cluster**, 28 checks passed; not applicable:
lock, frozen, antenna, rebuilt, faults, record (written). ``levels``
passes on tile-signoff-7.

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, SS / TT / FF       +6.6 / +156.7 / +222.7 ps
hold slack, SS / TT / FF        +21.4 / +18.6 / +3.9 ps
setup slack, scan shift, SS     +4,657 ps
clock insertion, SS             422.5 ps, skew 123.3 ps
``cfg_clk`` insertion, SS       65.7 ps
port skew                       45.7 ps
clock slew (worst)              58.3 ps
placed cells of the top         16,205 (11,599 logic cells; 265,839 logic cells at both levels)
cell area, utilization          2,269.0 um2 beside the tiles, 89.2%
die                             76,788 um2
wire length, vias               179,819 um, 166,302
IR drop                         1.03% (7.18 mV)
power on the workload, TT       41.6 mW (32.1 mW in the 16 tiles)
router and DRC markers          0 and 0
==============================  ==========================

Both levels are so signed off on one build: the tile and the cluster's
stages to its filled layout from release-1 at 06af499, the cluster's ECO
at df12ace. They are not signed off in one run: the run from an empty
build stopped in the cluster's ECO, and the ECO that passed ran from a
later commit on that run's layout.

Hand-off views
--------------

``make handoff`` at b2c983a on release-1's build (the tile's layout and
the cluster's after the ECO at df12ace), with make told not to remake the
views and layouts it gathers (``-o`` on each), 17:51 to 17:58. Every view
was read back in fresh KLayout and OpenSTA sessions: both levels PASS.

* Cluster: GDS and LEF agree on 210 pins and 402 shapes, the supply pins
  ``VDD`` and ``VSS`` on M8 and M9, the LEF obstructs M1 to M9, the 16 tile
  instances match the tile's own GDS and LEF, and the pin order has 324
  rows (north 37, east 86, south 85, straps over the die 116).
* Tile: 216 pins and 250 shapes in both, supply pins on M6.
* OpenSTA read each level's netlist, Liberty and SPEF with the SDC of each
  mode and corner, which the timer wrote with that corner's reference
  register. Worst slack at the cluster's ports (ps)::

     corner  mode          setup in  setup out   hold in  hold out
     SS      func              11.9      308.3      39.7      73.8
     TT      func             157.5      362.0      24.0      51.0
     FF      func             223.8      391.7       4.2      35.3

  and at the tile's: setup +10.7 ps at SS, hold +4.8 ps at FF, as
  tile-signoff-7. A first gathering at 0559d55 with one SDC a mode,
  written with the reference register of SS, read hold -6.7 ps at FF at
  the cluster's inputs; hence one file a corner.

own-checks-5: the own checks on cluster-signoff-8's output
----------------------------------------------------------

``make -j4 -k own-checks OWN_FROM=signoff`` at 0559d55 on the netlists and
parasitics that tile-signoff-7 and cluster-signoff-8 wrote, 17:42 to 18:04, and
``make flat-timing`` at b2c983a for FF, whose SDC is then written with
FF's own reference register:

==================================  =========================================
check                               result
==================================  =========================================
SLVT share                          tile 1.05%, top 1.44%: PASS
four-state simulation               PASS
floorplans                          tile and cluster PASS
scan shift                          tile and cluster PASS, every chain through both final netlists
clock tree, sign-off's parasitics   PASS at SS, TT and FF, the figures of own-checks-4: top register tree 421.9 ps with 123.3 ps of skew at SS; tile pins within 21.0, 20.3 and 24.4 ps of their stops
flat timing, func                   SS: setup +6.6, hold +20.0, ring skew 28.5 ps, PASS. TT: +167.3, +13.1, 29.9 ps, PASS. FF: setup +223.8, hold +1.6 ps (b2c983a; -6.7 ps at 0559d55 with the reference register of SS), ring skew 33.1 ps on tile 1: FAIL
==================================  =========================================

The ring skew is the same as on the layout of the ECO at 2c366bb, since
the placement and the clock trees are the same.
