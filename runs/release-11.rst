release-11: make signoff from an empty build at 2e081e3, SIGNOFF PASS at both levels and every own check (release 1.4)
======================================================================================================================

The release run of release 1.4, from a clean clone of main at 2e081e3 with
an empty ``build/`` under /var/cache, the thread counts pinned::

   make -j2 signoff THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14 SIGNOFF_RECORD=--record

It ran from 16:39:40 to 18:41:23 UTC, alone on the machine, and ended with
exit code 0: 2 hours 2 minutes (7,303 s). The tile reached its final views
at 17:09 and its sign-off ended at 17:22; the cluster was placed at 17:10,
its tree stage ended at 17:16, detailed route at 17:28, the ECO's route at
17:40 and its views after the ECO at 17:44; its sign-off ended at 18:20,
and the own checks and the power breakdown at 18:41. Its
``runs/signoff.csv``, written by ``--record``, is the one committed.

Release 1.4 changes only the top's register clock tree (2e081e3,
runs/power-dev-1.rst): a quarter, then a tap, whose groups all lie early
takes delay steps in front of its own buffer, which every group below it
shares, and the last register trunk step takes whichever of BUFx12f and
BUFx4, in three flavours, leaves the tiles' pairs nearest 3 ps early with no
tile late. The RTL, the SDCs, the bench and the tile's flow are release
1.3's. Release 1.4 has no ECO script or patch of its own: the change is in
the tree stage, and release-11 built the layout anew.

The tree stage
--------------

From the cluster's tree stage log (``5_1_1_tree.log``):

* shared delay steps 7 (two in front of quarters, five in front of taps);
* group delay steps 38, of which the trim against the stops' mean
  (510.8 ps) dropped 12 and kept 17, with 12 groups taking none;
* register trunk steps 7, the last a BUFx12f in the SL flavour, which left
  the tiles' pairs within 6.7 ps of 3 ps early;
* tile delay steps 0; the log counts 16 tile flavour swaps.

Release-10's tree stage took 76 group steps and 12 tile delay steps. dev18
(runs/power-dev-1.rst), the development run of the same change from
release-10's placed cluster, was noted at 6 register trunk steps, the last
within 10.6 ps, and a trim of 13 dropped and 16 kept; its build was lost
before the two could be compared, so why the trunk came out one step
longer here was not found.

Repeats
-------

repeat-2, a cluster run of 2e081e3 in a clean clone under /var/cache, took
release-11's tile and its placed cluster (``4_place.odb`` and the stage
records and scan chain list up to it) and ran ``make cluster-eco
THREADS=6 CLUSTER_THREADS=8 TILE_ROUTE_THREADS=14`` from 19:04:40 to
19:40:44 UTC, alone on the machine. Its ``5_1_tree.odb``,
``5_1_cts.odb``, ``5_2_global.odb``, ``5_2_route.odb``, ``6_final.odb``
and ``6_eco.odb`` equal release-11's byte for byte (md5). A first start at
18:55 stopped in the scan reorder, since the scan chain list had not been
copied; its ``5_1_tree.odb`` equalled release-11's too. CI ran beside
that first start.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-10 (0384295)
     - release-11 (2e081e3)
   * - tile sign-off
     - SIGNOFF PASS (26 checks), setup +13.25 ps, hold +5.96 ps
     - the same, every figure of its ``report.json`` that these documents
       quote to the last digit
   * - cluster sign-off
     - SIGNOFF PASS (28 checks), setup +7.9 ps at SS, hold +3.3 ps at FF
     - SIGNOFF PASS (28 checks), setup +12.1 ps at SS, hold +3.7 ps at FF;
       at TT and FF setup +151.9 and +215.9 ps, hold +12.6 ps at TT and
       +23.3 ps at SS; scan shift setup +4,673.6 ps, hold +3.7 ps at FF
   * - top register tree at SS, sign-off
     - 516.9 ps mean arrival, 33.7 ps clock skew
     - 522.2 ps mean arrival, 40.8 ps clock skew
   * - own clock tree check, SS / TT / FF
     - 33.7 / 29.6 / 31.0 ps, insertion 516.9 / 396.0 / 327.0 ps
     - 40.8 / 29.7 / 26.9 ps, insertion 522.2 / 403.5 / 336.4 ps
   * - hold buffers, top
     - 498 at the tree, 626 after global route (426 on scan paths), 0 in
       the ECO
     - 488 at the tree (293 on scan paths), 625 after global route (429),
       0 in the ECO
   * - hold buffers, tile
     - 420
     - 420
   * - ring skew, flat, SS / TT / FF
     - 17.8 / 15.8 / 18.6 ps
     - 12.4 / 13.3 / 15.0 ps
   * - tile pins against their stops (own clock tree check), SS / TT / FF
     - 17.5 / 13.5 / 17.8 ps
     - 12.5 / 13.5 / 14.2 ps
   * - flat timing, func: setup at SS, hold at FF
     - +7.9 ps, +3.3 ps
     - +12.1 ps, +3.7 ps; scan shift passes at every corner
   * - power on the workload at TT, sign-off
     - 39.6665 mW
     - 39.6087 mW
   * - power breakdown, total
     - 39.6632 mW
     - 39.6054 mW
   * - static IR drop, tile / top
     - 0.16% / 0.77%
     - 0.16% / 0.78%
   * - SLVT share, tile / top
     - 0.93% / 1.51%
     - 0.93% / 1.47%
   * - placed cells, top
     - 13,820, cell area 2,050.8 um2
     - 13,775, cell area 2,047.0 um2
   * - shift timing check, scan shift simulation, four-state simulation,
       floorplan checks
     - pass
     - pass (cluster 9 chains, 0 errors)

The routed cluster before the ECO read setup +1.6 ps at SS and hold
+8.4 ps at FF (release-10: -54.2 and +3.3 ps). The ECO put a BUFx4 in front
of eight of the twelve taps and of eight tiles (4 to 11); after its reroute
setup read +5.4 ps and hold -0.9 ps, and its stop, ring and tap trims took
them to +12.1 and +3.7 ps with no hold or setup swap. The ring trim took the
worst ring register pair from 19.1 to 18.0 ps, and the taps ended from
-15.6 to +4.3 ps of their target (``eco_taps.rpt``).

Power
-----

Sign-off's power on the workload at TT, and the breakdown by group of
cells (``make power-breakdown``, on sign-off's activity and parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - release-10 (0384295)
     - release-11 (2e081e3)
   * - top clock network
     - 2.1729 mW, 338 cells
     - 2.1183 mW, 302 cells
   * - top registers
     - 3.1697 mW, 2,847
     - 3.1692 mW, 2,847
   * - top logic without hold buffers
     - 2.5949 mW, 10,009
     - 2.5940 mW, 10,001
   * - top hold buffers
     - 0.1353 mW, 626
     - 0.1335 mW, 625 (454 ending at scan inputs)
   * - tiles
     - 16 x 1.9744 mW = 31.5904 mW
     - the same
   * - total (breakdown)
     - 39.6632 mW
     - 39.6054 mW
   * - sign-off
     - 39.6665 mW
     - 39.6087 mW

The top's clock network fell by 54.6 uW and 36 cells; every other group
moved by less than 2 uW. Summed by instance name in release-11's power
report by instance (sign-off's ``power/instances.tsv``, read with a
one-line awk filter, not kept): the seven shared steps take 18.1 uW (two
quarter steps 5.7, five tap steps 12.4), the 17 group trim steps 51.0 uW,
the lockup groups 36.1 uW in twelve cells (eight BUFx2 leaves and four of
those trim steps; sixteen cells and 39 uW in release-10), and the sixteen
tiles' branch buffers 156.8 uW. Release-10's report by instance is not on
this machine, so the change is not broken down further against it.

Against this job's bounds: power on the workload at TT is 39.61 mW, under
the 39.63 mW listed in release-8 and release-9's 39.62 mW, and 0.11 mW
above release 1.1's 39.5 mW target, which stays in ``signoff/pending`` at
the new figure. Sign-off's top clock skew is 40.8 ps, under the 60 ps
target, 7.1 ps more than release-10's. Both levels pass sign-off in one run
with every own check. Setup at SS is +13.25 ps in the tile and +12.1 ps in
the cluster, above release-4's +10.7 and +6.7 ps; hold at FF is +5.96 and
+3.7 ps in both modes; the ring skew is at most 15.0 ps; the hold buffers
are 625 in the top and 420 in a tile.

``make handoff`` on this build after the run (18:41 to 18:46): both
read-backs pass. The cluster's LEF and GDS agree on 210 pins and 402
shapes, and its ports hold +5.8 ps at FF and +40.4 ps at SS by the
read-back, in both modes (release-10: +7.4 and +40.4 ps). The tile's views
kept their files' modification times (17:08 to 17:09).

The layout picture is ``runs/release-11.png``.
