repairs-dev-1: make signoff at 630c59f, the three repairs through layout, SIGNOFF PASS at both levels
=====================================================================================================

A development run of the whole flow at 630c59f, started before the bench
had its tests for the repairs, to learn early whether the new sequencer,
register port and shift SDCs close at both levels. It ran from an empty
build under /var/cache with the release thread counts (``make -j2 signoff
THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14``) from
04:10 to 06:12 UTC, exit code 0. The tile's shift SDC was replaced in its
checkout by that of 8caf9ae (``scan_en`` in the shift inputs) before the
tile's sign-off read it; nothing else differed from 630c59f. The bench
still had its twelve runs of 4396c90, and the own checks were those of
630c59f, without the shift timing check.

The changes
-----------

* ``cluster_sequencer``: in RUN the stall is decided when the ingest FIFO
  holds no more samples than the active edges already committed, in place
  of fewer than four. A frame whose last samples arrive slowly then reaches
  its boundary, so a stop after it drains.
* ``cluster_reg_port``: ``cfg_rdata`` loads only while ``cfg_rst_n`` is
  high, so a configuration reset during a read keeps the word.
* Both scan shift SDCs hold ``scan_en`` at 1 on the scan flops' SE pins,
  and leave the clock gates' SE pins free, because OpenSTA passes no
  rising edge through an ICG whose SE is a constant 1.

The RTL change grows the top from 11,599 to 11,609 logic cells. The tile's
RTL, functional SDC and flow are those of release-8, and its sign-off
repeats release-8's figures to the last digit (setup +13.25 ps, hold
+5.96 ps, 1.9746 mW).

Shift timing on the placed levels
---------------------------------

``scripts/check_shift_timing.tcl`` (committed at 8caf9ae) on the placed
databases of this run, at SS::

   shift SDC of 4396c90, scan_en held on the port
   tile     2,791 scan flops, 2,678 behind clock gates; 2,733 scan inputs without a setup or hold check, 3,356 unconstrained endpoints
   cluster  2,783 scan flops, 824 behind clock gates; 919 scan inputs without a setup or hold check, 1,448 unconstrained endpoints

   shift SDC of 630c59f, constant on the SE pins
   tile     every scan input timed; 76 unconstrained endpoints, the SE pins of the 76 clock gates
   cluster  every scan input timed, no unconstrained endpoint

The tile's shift SDC had given ``scan_en`` no input delay, since the port
was a constant. 8caf9ae gives it the 3 ns shift budget of every other
input, after which both levels pass. Sign-off's count of timed endpoints
rose by 76 in the tile (14,353 to 14,429) and by 36 at the top (15,486 to
15,522), the number of clock gates at each level. We did not examine
whether sign-off's timer had reached the gated registers' hops before.

The cluster after routing
-------------------------

The routed cluster before the ECO read setup -41.4 ps at SS, at the row 7
write-bus gate's enable (``u_row_7/u_bus_gate.u_icg/ENA``, -41.4 ps, and row 6
at -4.7 ps), with hold +10.0 ps at FF. The ECO's delay buffers and reroute
left -6.5 ps, and its setup swaps +5.5 ps, on ``u_ingest.smp_ready``::

   before                   setup WNS at SS   -41.4 ps, hold WNS at FF    10.0 ps
   ring trim: worst ring register pair 35.5 ps before, 15.6 ps after
   hold round 1: 1 ends, 1 swaps setup WNS at SS    -6.5 ps, hold WNS at FF     3.7 ps
   setup round 1: 1 ends, 1 swaps setup WNS at SS     5.5 ps, hold WNS at FF     3.7 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-8 (5e60db5)
     - repairs-dev-1 (630c59f)
   * - cluster sign-off
     - PASS (28 checks), setup +16.8 ps, hold +5.5 ps
     - SIGNOFF PASS (29 checks), setup +5.5 ps, hold +3.66 ps at FF
   * - cluster scan shift, SS / FF
     - not recorded
     - setup +4,615.7 ps, hold +17.98 ps at SS, +3.66 ps at FF
   * - tile scan shift, SS / FF
     - not recorded
     - setup +6,368.2 ps, hold +23.19 ps at SS, +5.96 ps at FF
   * - top register tree at SS
     - own check 507.3 ps / 29.8 ps; sign-off skew 71.6 ps
     - own check 509.0 ps insertion, 40.3 ps skew; sign-off 510.0 ps mean
       arrival, 78.4 ps skew
   * - flat ring skew, SS / TT / FF
     - 19.7 / 16.1 / 17.7 ps
     - 14.4 / 14.5 / 16.9 ps
   * - flat timing, func and scan shift
     - pass
     - pass at every corner; func hold +3.7 ps at FF
   * - hold buffers, top
     - 469 at the tree, 590 after global route
     - 521 at the tree, 655 after global route, 465 of them ending at scan inputs
   * - power on the workload at TT
     - 39.63 mW
     - 39.62 mW (tiles 31.59 mW, top clock 2.12, registers 3.17, logic
       2.59, hold buffers 0.14 mW)
   * - IR drop, top
     - 0.74%
     - 0.79%

What this run did not show: the new bench tests, which came after it, and
the shift timing check as an own check on the final levels. The run's
figures are a preview. The release run at the commit with the tests is
release-9.

Picture: the routed cluster before the ECO (6_final) of this run is byte for
byte release-9's, whose picture is runs/release-9.png, so none is kept here.
