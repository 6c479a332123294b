release-9: make signoff from an empty build at 8a4771d, SIGNOFF PASS at both levels and every own check (release 1.2)
=====================================================================================================================

The release run of release 1.2, from a clean clone of main at 8a4771d with
an empty ``build/`` under /var/cache, the thread counts pinned::

   make -j2 signoff THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14 SIGNOFF_RECORD=--record

It ran from 06:02:53 to 08:09:23 UTC and ended with exit code 0: 2 hours
6 minutes (7,590 s). Its first 15 minutes ran beside CI on a clean clone of
the same commit. The tile reached its final views at 06:40 (38 minutes;
detailed route 06:08 to 06:38 on 14 threads), the cluster its views after
the ECO at 07:19 (global route done at 06:50, detailed route at 07:01, the
ECO with its route from the guides at 07:18), the cluster's sign-off ended
at 07:51 (its mutants took 26 minutes, the bench's runs being longer) and
the own checks and the power breakdown at 08:09. Its ``runs/signoff.csv``,
written by ``--record``, is the one committed.

Release 1.2 takes three repairs of release 1.1 into the layout. In RUN the
sequencer now stalls on the exact count of committed edges, so a frame
whose last samples arrive slowly reaches its boundary and a stop after it
drains (c6edf9c). ``cfg_rdata`` loads only while ``cfg_rst_n`` is high, so a
configuration reset during a read keeps the word (542c7ec). Both scan
shift SDCs hold the constant on the scan flops' SE pins and leave the
clock gates' SE pins free, so the chain hops into and out of the registers
behind the gates are timed in shift (630c59f), and the tile's shift SDC
gives ``scan_en`` its budget (8caf9ae). The bench gained ``slow_tail`` and
``cfg_reset_rdata``, run after ``stop_restart`` and ``reset_cfg`` in the
same simulations (7df4cd9, 8a4771d), and the own checks gained the shift
timing check.

Before the mends
----------------

On the RTL and constraints of 4396c90 (release 1.1's, with documents
after it), the new tests and the check failed::

   BENCH FAIL at 9800.017 ns, cycle 8821: channel 63 20 cycles after channel 62, then RUN cleared: no STOPPED within 3000 cycles, STATUS 00000000, FRAMES 0, 0 of 4 beams
   BENCH FAIL at 15190.017 ns, cycle 13672: RUN cleared after channel 62, channel 63 1500 cycles later: no STOPPED within 3000 cycles, STATUS 00000000, FRAMES 0, 0 of 4 beams
   BENCH FAIL slow_tail: 10 errors
   BENCH FAIL at 543.217 ns, cycle 489: read of ID raised after edge c, cfg_rst_n low on edges c+4 and c+5: cfg_rdata 00000000 after edge c+4, expected 52584246
   FAIL  untimed-hops       2733 scan inputs without a setup or hold check, such as u_cmac/accumulator_imag[0]$_DFF_P_, ...
   FAIL  unconstrained      check_setup finds 3356 unconstrained endpoints
   shift timing tile: FAIL

In ``slow_tail`` ten of its twelve tails hung; the full-rate tail and the
tail of four samples 5 cycles apart drained. On this bench the hanging
tails are not quite those first described for the fault: a sweep of every
tail of 1 to 7 samples 2 to 20 cycles apart (a scratch bench, not kept)
found that four samples 5 apart drain and five samples 2 or 5 to 20 apart
hang. On the mended RTL all 133 of those tails drain. ``cfg_reset_rdata``
catches the register port fault at one point of its sweep, at a
``cfg_clk`` period of 10 ns (see the README, Open).

Repeats
-------

The tile repeats release-8's sign-off figures to the last digit, and its
6_eco.odb equals that of repairs-dev-1 byte for byte. The cluster's 5_1_tree.odb, 5_2_global.odb, 6_final.odb
and 6_eco.odb equal repairs-dev-1's byte for byte, and so do both
sign-offs' figures, apart from the simulation times and
``bench_max_cycles``, which counts the combined runs. The placed cluster
databases differ in their bytes, not in what the tree stage made of them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-8 (5e60db5)
     - release-9 (8a4771d)
   * - tile sign-off
     - SIGNOFF PASS (26 checks), setup +13.25 ps, hold +5.96 ps
     - SIGNOFF PASS (26 checks), setup +13.25 ps, hold +5.96 ps; scan
       shift setup +6,368.2 ps, hold +23.2 ps at SS, +5.96 ps at FF
   * - cluster sign-off
     - SIGNOFF PASS (28 checks), setup +16.8 ps, hold +5.5 ps
     - SIGNOFF PASS (28 checks), setup +5.5 ps, hold +3.66 ps; at TT and
       FF setup +155.4 and +212.0 ps, hold +10.0 ps at TT and +18.0 ps at
       SS; scan shift setup +4,615.7 ps, hold +3.66 ps at FF
   * - timed endpoints, tile / cluster
     - 14,353 / 15,486
     - 14,429 / 15,522 (the clock gates' SE pins, 76 and 36)
   * - top register tree at SS
     - sign-off 508.3 ps mean arrival, 71.6 ps skew; own check 507.3 ps,
       29.8 ps
     - sign-off 510.0 ps mean arrival, 78.4 ps skew; own check 509.0 ps
       insertion, 40.3 ps skew (TT 391.5 / 35.3 ps, FF 325.0 / 33.2 ps)
   * - hold buffers, tile
     - 420 (89 end at scan inputs)
     - 420 (89)
   * - hold buffers, top
     - 469 at the tree, 590 after global route, 0 in the ECO (402)
     - 521 at the tree (312 on scan paths), 655 after global route (441),
       0 in the ECO; 465 end at scan inputs in the signed-off netlist
   * - ring skew, flat, SS / TT / FF
     - 19.7 / 16.1 / 17.7 ps
     - 14.4 / 14.5 / 16.9 ps (tile 5 at SS, tile 9 at TT and FF), 3,792
       register pairs
   * - tile pins against their stops (own clock tree check)
     - 19.6 / 12.9 / 13.0 ps
     - 15.8 / 13.2 / 12.1 ps at SS / TT / FF
   * - flat timing, func: setup at SS, hold at FF
     - +16.8 ps, +4.8 ps
     - +5.5 ps, +3.7 ps; scan shift passes at every corner
   * - shift timing check, tile / cluster
     - not run
     - every scan input timed (2,791 and 2,783 scan flops, 2,678 and 824
       behind clock gates), no unconstrained endpoint
   * - power on the workload at TT
     - 39.63 mW
     - 39.62 mW (sign-off 39.6214 mW; power breakdown 39.6182 mW)
   * - static IR drop, tile / top
     - 0.16% / 0.74%
     - 0.16% / 0.79%
   * - SLVT share, tile / top
     - 0.93% / 1.51%
     - 0.93% / 1.35%
   * - placed cells, tile / top
     - 17,566 / 13,814
     - 17,566 / 13,813; cell area 2,601.1 / 2,050.3 um2
   * - scan shift simulation
     - pass
     - tile 4 chains, cluster 9 chains, 0 mismatches
   * - four-state simulation, floorplan checks
     - pass
     - pass

The routed cluster before the ECO read setup -41.4 ps at SS at the row 7
write-bus gate's enable and hold +10.0 ps at FF; the ECO closed it as in
repairs-dev-1 (runs/repairs-dev-1.rst), with its ring trim taking the
worst ring register pair from 35.5 to 15.6 ps and leaving the taps within
7.5 ps of their target. The setup margin of the cluster is 11.3 ps smaller
than release-8's and 1.2 ps smaller than release-4's (+6.7 ps), inside
release 1.1's bound of 5 ps below release-4.

Against release 1.1's targets, still open: the power target of 39.5 mW is
missed by 0.12 mW, and sign-off's top clock skew reads 78.4 ps against
60 ps (own check 40.3 ps). Both stand in ``signoff/pending``.

``make handoff`` on this build after the run: both read-backs pass. The
hand-off's scan shift SDCs, written by the timer from the mode's SDC, hold
each scan flop's SE pin (2,791 lines in the tile's, 2,783 in the
cluster's) and not the port. The cluster's LEF and GDS agree on 210 pins
and 402 shapes, and its ports hold +13.0 ps at FF and +40.1 ps at SS by
the read-back, in both modes. The tile's ports hold +6.0 ps at FF. The
tile's views kept their files' modification times (06:39 to 06:40).

Picture: release-9.png is the routed cluster before the ECO (6_final),
from flow/cluster_final_image.tcl.
