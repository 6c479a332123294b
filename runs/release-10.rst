release-10: make signoff from an empty build at 0384295, SIGNOFF PASS at both levels and every own check (release 1.3)
======================================================================================================================

The release run of release 1.3, from a clean clone of main at 0384295 with
an empty ``build/`` under /var/cache, the thread counts pinned::

   make -j2 signoff THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14 SIGNOFF_RECORD=--record

It ran from 11:43:12 to 13:29:25 UTC and ended with exit code 0: 1 hour
46 minutes (6,373 s). The cluster run dev17 of the same commit ran beside
it from 11:49 to 12:23, and CI on a clean clone of f31bc58 from 12:43 to
12:54. The tile reached its final views at 12:14, its sign-off ended at 12:26, the
cluster reached its views after the ECO at 12:47 (detailed route done at
12:33, the ECO's route at 12:43), its sign-off ended at 13:13, and the own
checks and the power breakdown at 13:29. Its ``runs/signoff.csv``, written
by ``--record``, is the one committed.

Release 1.3 changes only the top's register clock tree (runs/skew-dev-1.rst):

* 9834d73: the tree measures each register at its active edge, a lockup
  latch at its falling edge less half the period, as sign-off does; each
  tap's lockup latches hang on a leaf of their own straight on the tap; the
  scan reorder no longer moves a latch to the leaf of the flop that
  launches into it; the own clock tree check measures at the active edge.
* 7f179a6: after the register trunk's delay steps, every group but the
  stops takes for its last delay step none or the flavour that leaves it
  nearest the stops' mean.
* 0384295: register trunk delay steps after the first are BUFx4 while the
  tiles lack more than 40 ps, and the lockup leaves are BUFx2. This was
  meant to win back the lockup leaves' power, and did not (see Power).

The RTL, the SDCs and the bench are release 1.2's. Release 1.3 has no ECO
script or patch of its own: the change is in the tree stage, and release-10
built the layout anew.

Repeats
-------

The tile's ``6_eco.odb`` equals release-9's byte for byte, and its sign-off
figures are release-9's. The cluster's ``5_1_tree.odb``, ``5_2_global.odb``,
``6_final.odb`` and ``6_eco.odb`` equal those of dev17 (the development run
of 0384295 from release-9's placed cluster) byte for byte, and so does the
layout picture, so the placed cluster of an empty build is release-9's in
all that the tree stage reads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-9 (8a4771d)
     - release-10 (0384295)
   * - tile sign-off
     - SIGNOFF PASS (26 checks), setup +13.25 ps, hold +5.96 ps
     - the same; scan shift setup +6,368.2 ps, hold +23.2 ps at SS,
       +5.96 ps at FF
   * - cluster sign-off
     - SIGNOFF PASS (28 checks), setup +5.5 ps, hold +3.66 ps
     - SIGNOFF PASS (28 checks), setup +7.9 ps at SS, hold +3.3 ps at FF;
       at TT and FF setup +155.2 and +212.0 ps, hold +12.8 ps at TT and
       +25.4 ps at SS; scan shift setup +4,671.9 ps, hold +3.3 ps at FF
   * - top register tree at SS, sign-off
     - 510.0 ps mean arrival, 78.4 ps clock skew
     - 516.9 ps mean arrival, 33.7 ps clock skew
   * - own clock tree check, SS / TT / FF
     - rising edges: 40.3 / 35.3 / 33.2 ps; at the active edge (the check
       of 9834d73 on release-9's sign-off outputs): 78.4 / 58.2 / 51.2 ps
     - at the active edge: 33.7 / 29.6 / 31.0 ps, insertion 516.9 / 396.0
       / 327.0 ps
   * - hold buffers, top
     - 521 at the tree, 655 after global route, 0 in the ECO
     - 498 at the tree (299 on scan paths), 626 after global route (426),
       0 in the ECO
   * - hold buffers, tile
     - 420
     - 420
   * - ring skew, flat, SS / TT / FF
     - 14.4 / 14.5 / 16.9 ps
     - 17.8 / 15.8 / 18.6 ps
   * - tile pins against their stops (own clock tree check), SS / TT / FF
     - 15.8 / 13.2 / 12.1 ps
     - 17.5 / 13.5 / 17.8 ps
   * - flat timing, func: setup at SS, hold at FF
     - +5.5 ps, +3.7 ps
     - +7.9 ps, +3.3 ps; scan shift passes at every corner
   * - power on the workload at TT
     - 39.62 mW
     - 39.67 mW (sign-off 39.6665 mW; power breakdown 39.6632 mW)
   * - top clock network (power breakdown)
     - 2.123 mW, 310 cells
     - 2.173 mW, 338 cells
   * - static IR drop, tile / top
     - 0.16% / 0.79%
     - 0.16% / 0.77%
   * - SLVT share, tile / top
     - 0.93% / 1.35%
     - 0.93% / 1.51%
   * - placed cells, top
     - 13,813, cell area 2,050.3 um2
     - 13,820, cell area 2,050.8 um2
   * - shift timing check, scan shift simulation, four-state simulation,
       floorplan checks
     - pass
     - pass (cluster 9 chains, 6,047 shift cycles, 0 mismatches)

The routed cluster before the ECO read setup -54.2 ps at SS and hold
+3.3 ps at FF. The ECO put a BUFx4 in front of eight of the twelve taps and
of seven tiles, and its swaps took setup to +7.9 ps; its ring trim took the
worst ring register pair from 25.1 to 17.6 ps, and left the taps from
-13.8 to +6.3 ps of their target. The setup margin is 1.2 ps above
release-4's +6.7 ps.

Against this job's bounds: sign-off's top clock skew is 33.7 ps, under
release 1.1's 60 ps target, and leaves ``signoff/pending``; both levels
pass sign-off in one run with every own check; setup is positive and above
release-4's; hold is positive at FF in both modes; the ring skew is at most
18.6 ps; the hold buffers are within release 1.1's limits. Power is not:
39.67 mW is 0.04 mW over release-9's 39.62 mW and over the 39.63 mW listed
in release-8.

Power
-----

By group of cells (``make power-breakdown``), the top's clock network
rose from 2.123 to 2.173 mW; registers, logic and hold buffers moved by
less than 0.01 mW each. The sixteen cells of the lockup groups (eight
BUFx2 leaves and eight BUFx4 steps) take 39 uW, and the flops' leaves
spend 13 uW less without the latches. The register trunk's six steps (two
of them BUFx4) take 50 uW where release-9's seven BUFx12f took 64 uW, but
the coarser steps left twelve tiles early at the tree stage, and their
delay buffers took more than that. dev16 (7f179a6), without 0384295's
change, read 39.66 mW (runs/skew-dev-1.rst).

``make handoff`` on this build after the run (4 minutes): both read-backs
pass. The cluster's LEF and GDS agree on 210 pins and 402 shapes, and its
ports hold +7.4 ps at FF and +40.4 ps at SS by the read-back, in both
modes (release-9: +13.0 and +40.1 ps). The tile's ports hold +6.0 ps at
FF. The tile's views kept their files' modification times (12:13 to
12:14).
