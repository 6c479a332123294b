Runs
====

One row per run that decided something. Slack is at SS with 5% derates and
35 ps setup uncertainty, hold at FF with 8 ps. Placement runs use ideal
clocks, so their hold figures are for information only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-synth-1
     - 5ef27d9
     - rxbf_tile
     - synthesis, MULTIPLIERS 4 and 3
     -
     -
     -
     -
     -
     - 2,290 (4), 2,207 (3)
     - tile-synth-1.rst
   * - tile-place-1
     - e38a8a8
     - rxbf_tile
     - detailed placement
     - +75.3
     - 0
     - -0.6
     - not routed
     - not run
     - 2,238 (56.0%)
     - tile-place-1.rst
   * - cluster-place-1
     - c9b28d6
     - rxbf_cluster
     - detailed placement
     - +24.1
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 1,692 of its own
     - cluster-place-1.rst
   * - place-scan-1
     - 5fe81e2
     - both
     - detailed placement with scan
     - +69.85 tile, +13.26 top
     - 0
     - +4.67 tile
     - not routed
     - not run
     - 61.3% tile utilization
     - place-scan-1.rst
   * - backend-dev-1
     - not committed as databases
     - both, before scan
     - global route (tile in detailed route)
     - -0.04 tile, +0.90 top
     - -0.04 tile, 0 top
     - +6.03 tile, -120.84 top
     - routed globally
     - not run
     -
     - backend-dev-1.rst
   * - cluster-route-1
     - a73176d and scratch changes
     - rxbf_cluster, development
     - detailed route, trial tile view
     - -5.7 (extracted)
     -
     - -12.0 (extracted)
     - 0
     - not run
     -
     - cluster-route-1.rst
   * - tile-route-1
     - a73176d
     - rxbf_tile
     - GDS
     - +13.0 (extracted)
     - 0
     - +2.3 (extracted)
     - 0
     - 0 router violations
     - 2,692.5 (67.3%)
     - tile-route-1.rst
   * - tile-signoff-1
     - a73176d
     - rxbf_tile
     - whole sign-off, FAIL (gatesim, goals, record)
     - +15.0
     - 0
     - +2.3
     - 0
     - 0
     - 2,692.5 (67.3%)
     - tile-signoff-1.rst
   * - tile-signoff-2
     - 88d354c
     - rxbf_tile
     - whole sign-off, PASS
     - +15.0
     - 0
     - +2.3
     - 0
     - 0
     - 2,692.5 (67.3%)
     - tile-signoff-2.rst
   * - cluster-trial-1
     - 88d354c, development layout
     - rxbf_cluster
     - sign-off checks after layout
     - -13.0
     -
     - -12.0
     - 0
     - not finished
     -
     - cluster-trial-1.rst
   * - tile-signoff-3
     - 12e9858
     - rxbf_tile
     - whole sign-off after the timing ECO, PASS
     - +14.1
     - 0
     - +5.4
     - 0
     - 0
     - 2,692.5 (67.3%)
     - tile-signoff-3.rst
   * - cluster-route-2
     - e57ffaf to f783b2d
     - rxbf_cluster
     - GDS, timing ECO
     - +13.9 (extracted, after the ECO)
     - 0
     - -13.4 (ECO's reading, see record)
     - 0
     - 0 router violations
     - 2,260.2 beside the tiles
     - cluster-route-2.rst
   * - cluster-signoff-1
     - f783b2d
     - rxbf_cluster
     - whole sign-off, FAIL (electrical)
     - +13.9
     - 0
     - +3.8
     - 0
     - 0
     - 2,260.2 beside the tiles
     - cluster-signoff-1.rst
   * - cluster-route-3
     - 2320dd5 and d72d706
     - rxbf_cluster
     - GDS, scan enable nets split before global routing
     - +0.1 (ECO's reading)
     -
     - -14.9 (ECO's reading)
     - 0
     - 0 router violations
     - 2,252.6 beside the tiles
     - cluster-route-3.rst
   * - cluster-signoff-2
     - d72d706
     - rxbf_cluster
     - whole sign-off, FAIL (slack, clocks, electrical)
     - -31.9
     - -31.9
     - +2.9
     - 0
     - 0
     - 2,252.6 beside the tiles
     - cluster-signoff-2.rst
   * - tile-route-2
     - 44c7cf6
     - rxbf_tile
     - GDS and routed views, ECO reading SDC after SPEF
     - +13.1 (extracted, after the ECO)
     - 0
     - +5.5 (ECO)
     - 0
     - 0 router violations
     - 2,692.5 (67.3%)
     - tile-route-2.rst
   * - tile-eco-trial-1
     - 44c7cf6
     - rxbf_tile
     - ECO electrical repair with incremental routing, forced by a 310 ps limit
     - +12.1
     -
     - +5.4
     - 0
     - 300 router violations
     - 2,692.5
     - tile-eco-trial-1.rst
   * - cluster-dev-2
     - 7472005 to 44c7cf6 (working tree)
     - rxbf_cluster
     - global route, trees from the placement, development views
     - +8.4
     - 0
     - +15.0
     - 0
     - not routed
     - 68,357 with the tiles
     - cluster-dev-2.rst
   * - tile-signoff-4
     - 7472005 bench, 44c7cf6 flow
     - rxbf_tile
     - whole sign-off, FAIL (gatesim at power-up)
     - +14.1
     - 0
     - +5.4
     - 0
     - 0
     - 2,692.5 (67.3%)
     - tile-signoff-4.rst
   * - tile-signoff-5
     - 720dc5b bench, 44c7cf6 flow
     - rxbf_tile
     - whole sign-off, SIGNOFF PASS
     - +14.1
     - 0
     - +5.4
     - 0
     - 0
     - 2,692.5 (67.3%)
     - tile-signoff-4.rst
   * - cluster-route-4
     - 44c7cf6, ECO again at ca39920
     - rxbf_cluster
     - GDS on the final tile views
     - +4.0 (extracted, after the first ECO)
     - 0
     - +3.0
     - 0
     - 0 router violations
     - 68,333 with the tiles
     - cluster-route-4.rst
   * - cluster-signoff-3
     - 44c7cf6 and 9c2372a's tile trim
     - rxbf_cluster
     - whole sign-off stopped before DRC, FAIL (clocks: port skew)
     - +3.98
     - 0
     - +3.02
     - 0
     - not reported
     - 68,333 with the tiles
     - cluster-signoff-3.rst
   * - tile-signoff-6
     - ca39920
     - rxbf_tile
     - whole sign-off, SIGNOFF PASS
     - +14.1
     - 0
     - +5.4
     - 0
     - 0
     - 2,692.5 (67.3%)
     - cluster-signoff-4.rst
   * - cluster-signoff-4
     - ca39920
     - rxbf_cluster
     - whole sign-off, FAIL (levels and record: the tile's run still open)
     - +3.98
     - 0
     - +3.02
     - 0
     - 0
     - 2,283.8 beside the tiles
     - cluster-signoff-4.rst
   * - cluster-signoff-5
     - fc4f16e
     - rxbf_cluster
     - whole sign-off of cluster-route-4, SIGNOFF PASS (on tile views found early since)
     - +3.98
     - 0
     - +3.02
     - 0
     - 0
     - 2,283.8 beside the tiles
     - cluster-signoff-5.rst
   * - cluster-route-5
     - 0131953
     - rxbf_cluster
     - GDS on corrected tile views
     - +15.5 (extracted, after the ECO)
     - 0
     - +2.0
     - 0
     - 0 router violations
     - 2,253.0 beside the tiles
     - cluster-route-5.rst
   * - cluster-signoff-6
     - fc4f16e
     - rxbf_cluster
     - whole sign-off of cluster-route-5, FAIL (clocks: one pin's slew; record: wire)
     - +15.5
     - 0
     - +2.0
     - 0
     - 0
     - 2,253.0 beside the tiles
     - cluster-signoff-5.rst
   * - own-checks-3
     - fc4f16e
     - both
     - own checks on cluster-route-4 and -5, hand-off read-back of cluster-route-5
     - flat +14.7 (route-5), -13.8 (route-4)
     -
     - flat -2.5 at FF (route-5)
     -
     -
     -
     - own-checks-3.rst
   * - release-1
     - 06af499
     - rxbf_tile
     - make signoff from an empty build: the tile to GDS and tile-signoff-7, SIGNOFF PASS
     - +10.7
     - 0
     - +4.8
     - 0
     - 0
     - 2,693.0 (67.3%)
     - release-1.rst
   * - release-1
     - 06af499
     - rxbf_cluster
     - filled and extracted layout; the run stopped in the ECO
     - -1.9
     - -1.9
     - -25.4
     - 0
     - 0 router violations
     - beside the tiles
     - release-1.rst
   * - cluster-signoff-7
     - 2c366bb
     - rxbf_cluster
     - ECO with hold buffers on release-1's layout, whole sign-off FAIL (routing, DRC; clocks on a stale pending row)
     - +6.6
     - 0
     - +3.9
     - 0
     - 11,418 markers
     - 2,269.0 beside the tiles
     - release-1.rst
   * - own-checks-4
     - 2c366bb
     - both
     - own checks on tile-signoff-7 and cluster-signoff-7
     - flat -10.9 (budgets from the tiles' mean; +6.6 from sign-off's reference)
     -
     - flat +1.6 at FF
     -
     -
     - ring skew 28.5, 29.9, 33.1 ps
     - release-1.rst
   * - cluster-signoff-8
     - df12ace
     - rxbf_cluster
     - ECO with hold buffers and a route from the guides on release-1's layout, whole sign-off SIGNOFF PASS
     - +6.6
     - 0
     - +3.9
     - 0
     - 0
     - 2,269.0 beside the tiles
     - release-1.rst
   * - own-checks-5
     - 0559d55, b2c983a
     - both
     - own checks on tile-signoff-7 and cluster-signoff-8; hand-off read-back of both levels PASS
     - flat +6.6
     -
     - flat +1.6 at FF
     -
     -
     - ring skew 28.5, 29.9, 33.1 ps
     - release-1.rst
   * - release-3
     - 5972396
     - rxbf_cluster
     - make signoff from an empty build, filled and extracted layout before the ECO (the same netlist as release-1's); the run went on to cluster-signoff-9, SIGNOFF PASS, and ended with exit status 2 on own-checks-6
     - -1.9
     -
     - -25.4
     - 0
     - 0 router violations
     - beside the tiles
     - release-3.rst
   * - release-4
     - ef9f1a8
     - rxbf_cluster
     - make signoff from an empty build, filled and extracted layout before the ECO; the run went on to cluster-signoff-10, SIGNOFF PASS, and own-checks-8, every check PASS, exit status 0
     - +3.7
     -
     - -20.2
     - 0
     - 0 router violations
     - beside the tiles
     - release-4.rst
   * - tile-signoff-8
     - 5972396
     - rxbf_tile
     - release-3 from an empty build: GDS, views, whole sign-off SIGNOFF PASS (the same tile as release-1)
     - +10.7
     - 0
     - +4.8
     - 0
     - 0
     - 2,693.0
     - release-3.rst
   * - cluster-signoff-9
     - 5972396
     - rxbf_cluster
     - release-3 in the same run: ECO with hold buffers and a route from the guides, whole sign-off SIGNOFF PASS (the same netlist as cluster-signoff-8)
     - +6.6
     - 0
     - +3.9
     - 0
     - 0
     - 2,269.0 beside the tiles
     - release-3.rst
   * - own-checks-6
     - 5972396
     - both
     - release-3's own checks on its sign-off outputs; flat timing FAIL at FF on the ring skew, a fault of the check
     - flat +6.6
     -
     - flat +1.6 at FF
     -
     -
     - ring skew 28.5, 29.9, 33.1 ps
     - release-3.rst
   * - own-checks-7
     - ef9f1a8
     - both
     - flat timing, ring skew from the clock arrivals, on release-3's sign-off outputs: PASS
     - flat +6.6
     -
     - flat +1.6 at FF
     -
     -
     - ring skew 24.5, 23.8, 29.4 ps
     - release-3.rst
   * - tile-signoff-9
     - ef9f1a8
     - rxbf_tile
     - release-4 from an empty build: GDS, views, whole sign-off SIGNOFF PASS (byte for byte release-3's tile)
     - +10.7
     - 0
     - +4.8
     - 0
     - 0
     - 2,693.0
     - release-4.rst
   * - cluster-signoff-10
     - ef9f1a8
     - rxbf_cluster
     - release-4 in the same run: ECO with 171 hold buffers and a route from the guides, whole sign-off SIGNOFF PASS
     - +6.7
     - 0
     - +3.9
     - 0
     - 0
     - 2,270.1 beside the tiles
     - release-4.rst
   * - own-checks-8
     - ef9f1a8
     - both
     - release-4's own checks on its sign-off outputs: every check PASS; hand-off read-back of both levels PASS
     - flat +6.7
     -
     - flat +3.3 at FF
     -
     -
     - ring skew 23.6, 25.5, 28.2 ps
     - release-4.rst
   * - repeat-1
     - 460d5ba
     - rxbf_cluster
     - release-4's tree stage twice at 4 threads and twice at 1 thread on one placed database: equal up to ``optimize_mirroring``, which then flipped 7,040 or 7,041 cells
     - +14.2, +11.7 without the mirroring
     - 0
     - +13.8, +14.8 without the mirroring
     -
     -
     -
     - repeat-1.rst
   * - tile-tree-1
     - 4ec93d5 to e24defe
     - rxbf_tile
     - tree stage on release-4's placed tile, chains reordered after the tree (three orders), dummy loads left out: 407 hold buffers, 76 on scan paths
     - +1.9
     - 0
     - +6.1
     -
     -
     -
     - tile-tree-1.rst
   * - tile-route-3
     - 4ec93d5
     - rxbf_tile
     - development tile to its final views: 433 hold buffers (104 on scan paths), ECO with 27 threshold swaps
     - +8.4
     - 0
     - +4.3
     - 0
     - 0
     -
     - tile-tree-1.rst
   * - tile-signoff-10
     - 4ec93d5
     - rxbf_tile
     - sign-off of tile-route-3: every check passed but ``record``, whose figures moved (run without ``--record``)
     - +8.1
     - 0
     - +4.2
     - 0
     - 0
     - 2,628.3
     - tile-tree-1.rst
   * - cluster-tree-1
     - 7809c33 to 40abb9f
     - rxbf_cluster
     - five tries of the scripted tree stage, four on release-4's placed cluster; try d: 634 hold buffers (391 on scan paths)
     - +0.2
     - 0
     - +15.0
     -
     -
     -
     - cluster-tree-1.rst
   * - cluster-route-7
     - 40abb9f, ECO at d825ba9
     - rxbf_cluster
     - development cluster on tile-route-3: tree, global and detailed route, fill, ECO with 9 tap and 5 tile delay buffers; flat ring skew 18.8, 13.7, 16.7 ps; top tree skew 34.5 ps at SS; 601 hold buffers
     - +3.9 (flat)
     - 0
     - +3.0 (flat)
     - 0
     - 0
     -
     - cluster-tree-1.rst
   * - cluster-eco-trial-2
     - b065003
     - rxbf_cluster
     - ECO of RR-5 on release-4's filled cluster: 10 tile delay buffers, flat ring skew 19.6, 15.8, 19.2 ps
     - +16.3
     - 0
     - +4.5 (+2.0 flat)
     - 0
     - 0
     -
     - cluster-eco-trial-2.rst
   * - release-5
     - d825ba9
     - both
     - make signoff from an empty build, stopped after the tile's sign-off failed setup by 0.1 ps (``wr_en`` to a register file clock gate's enable); tile 415 hold buffers at global route
     - tile -0.1
     - -0.1
     - tile +7.0 (ECO)
     - 0
     - 0
     -
     - release-5.rst
   * - release-6
     - 302d0ea
     - both
     - make signoff from an empty build: SIGNOFF PASS at both levels; flat ring skew 30.8 / 23.5 / 18.5 ps at SS / TT / FF fails at SS (tile 6, ring_inject); top tree skew 41.0 ps at SS; tile 420, top 594 hold buffers
     - tile +13.25
     -
     - tile +5.96, cluster +3.9 (ECO)
     - 0
     - 0
     - tile 2,601.1
     - release-6.rst
   * - cluster-eco-pairs-1
     - 2af1b5d on 302d0ea
     - rxbf_cluster
     - ECO balancing each tile on its ring register pairs: worst pair 42.6 ps before, 28.8 ps after the trim (tiles 6 and 7 at SS), by the ECO's own report; no flat timing or sign-off run
     - +3.1
     -
     - +3.9
     - 0
     - 0
     -
     - cluster-eco-pairs-1.rst
   * - cluster-tree-pairs-1
     - df5e666 (development build)
     - rxbf_cluster
     - tree stage balanced on the ring register pairs, stops trimmed against each other, tile flavour trim: worst pair 13.8 ps after the tree (18.2 ps without the stop trim); replace_cell drops estimated parasitics, so picks now re-estimate
     - +12.36 (tree)
     - 0
     - +15.00 (tree)
     -
     -
     -
     - cluster-tree-pairs-1.rst
   * - release-7
     - df5e666
     - both
     - make signoff from an empty build, 2 h 1 min: SIGNOFF PASS at both levels; flat ring skew 32.4 / 20.6 / 16.1 ps fails at SS (tiles 1 and 15), own clock tree check fails tiles 1 and 15; top tree 27.5 ps skew at SS; 39.63 mW
     - tile +13.25, cluster +16.8
     -
     - tile +5.96, cluster +6.1
     - 0
     - 0
     - tile 2,601.1, top 2,050.7
     - release-7.rst
   * - cluster-eco-ring-1
     - 5e60db5 on df5e666
     - rxbf_cluster
     - ECO's second session with the ring trim on release-7's rerouted layout (development build): worst pair 33.0 to 19.1 ps; flat ring skew 19.7 / 16.1 / 17.7 ps
     - +16.8
     -
     - +4.4 (ECO), +4.8 (flat)
     - 0
     -
     -
     - cluster-eco-ring-1.rst
   * - release-8
     - 5e60db5
     - both
     - release 1.1: make signoff from an empty build, 1 h 57 min: SIGNOFF PASS at both levels and every own check; flat ring skew 19.7 / 16.1 / 17.7 ps; top tree 29.8 ps (own check), 71.6 ps (sign-off) at SS; hold buffers tile 420, top 590; 39.63 mW
     - tile +13.25, cluster +16.8
     -
     - tile +5.96, cluster +5.5
     - 0
     - 0
     - tile 2,601.1, top 2,050.6
     - release-8.rst
   * - repairs-dev-1
     - 630c59f
     - both
     - make signoff with the three repairs (sequencer stall, cfg_rdata under cfg_rst_n, shift SDCs on the SE pins), before their bench tests: SIGNOFF PASS at both levels and every own check; flat ring skew 14.4 / 14.5 / 16.9 ps; top tree 40.3 ps (own check), 78.4 ps (sign-off) at SS; hold buffers top 655; 39.62 mW
     - tile +13.25, cluster +5.5
     -
     - tile +5.96, cluster +3.66
     - 0
     - 0
     - tile 2,601.1, top 2,050.3
     - repairs-dev-1.rst
   * - release-9
     - 8a4771d
     - both
     - release 1.2: make signoff from an empty build, 2 h 6 min: SIGNOFF PASS at both levels and every own check, the shift timing check included; flat ring skew 14.4 / 14.5 / 16.9 ps; top tree 40.3 ps (own check), 78.4 ps (sign-off) at SS; hold buffers tile 420, top 655; 39.62 mW
     - tile +13.25, cluster +5.5
     -
     - tile +5.96, cluster +3.66
     - 0
     - 0
     - tile 2,601.1, top 2,050.3
     - release-9.rst
   * - rel8
     - 5e60db5
     - cluster
     - release-8's cluster again on release-9's tile, through sign-off's timing: clock skew 71.6 ps and mean arrival 508.3 ps at SS, release-8's figures
     - cluster +16.8
     -
     - cluster +5.45
     - 0
     - 0
     -
     - skew-dev-1.rst
   * - dev15
     - 9834d73
     - cluster
     - lockup latches on leaves of their own, from release-9's placement, through sign-off's timing: clock skew 43.6 ps at SS
     - cluster +4.4
     -
     - cluster +1.6
     - 0
     - 0
     -
     - skew-dev-1.rst
   * - dev16
     - 7f179a6
     - cluster
     - dev15 and the group trim, from release-9's placement: cluster SIGNOFF PASS and every own check; clock skew 36.7 ps at SS (sign-off and own check); flat ring skew 13.9 / 14.1 / 15.4 ps; 39.66 mW
     - cluster +8.3
     -
     - cluster +6.2
     - 0
     - 0
     - top 2,049.8
     - skew-dev-1.rst
   * - dev17
     - 0384295
     - cluster
     - dev16, BUFx4 register trunk steps and BUFx2 lockup leaves, through sign-off's timing, clocks, electrical and power: clock skew 33.7 ps at SS; 12 tile delay buffers; 39.67 mW
     - cluster +7.9
     -
     - cluster +3.3
     - 0
     - 0
     -
     - skew-dev-1.rst
   * - release-10
     - 0384295
     - both
     - release 1.3: make signoff from an empty build, 1 h 46 min: SIGNOFF PASS at both levels and every own check; top clock skew 33.7 ps at SS (sign-off and own check, from 78.4 ps); flat ring skew 17.8 / 15.8 / 18.6 ps; hold buffers tile 420, top 626; 39.67 mW
     - tile +13.25, cluster +7.9
     -
     - tile +5.96, cluster +3.3
     - 0
     - 0
     - tile 2,601.1, top 2,050.8
     - release-10.rst
   * - dev18
     - 2e081e3
     - cluster
     - shared group steps and the last trunk step's pick, from release-10's placement, through sign-off's timing, power, clocks and electrical: 38 group steps (76 before), 0 tile steps (12); the top's own cells 7.998 mW
     - cluster +4.99
     -
     - cluster +3.02
     - 0
     - not run
     -
     - power-dev-1.rst
   * - dev19
     - not committed
     - cluster
     - dev18 and BUFx4 tile branch buffers, from release-10's placement; build lost before its figures were read
     -
     -
     -
     -
     -
     -
     - power-dev-1.rst
   * - release-11
     - 2e081e3
     - both
     - release 1.4: make signoff from an empty build, 2 h 2 min: SIGNOFF PASS at both levels and every own check; 39.61 mW (from 39.67); top clock skew 40.8 ps at SS; flat ring skew 12.4 / 13.3 / 15.0 ps; hold buffers tile 420, top 625
     - tile +13.25, cluster +12.1
     -
     - tile +5.96, cluster +3.7
     - 0
     - 0
     - tile 2,601.1, top 2,047.0
     - release-11.rst
   * - repeat-2
     - 2e081e3
     - cluster
     - release-11's placed cluster through the ECO again: every stage database from the tree to the ECO equals release-11's byte for byte
     - cluster +12.1
     -
     - cluster +3.7
     - 0
     - as release-11
     -
     - release-11.rst
