power-dev-1: the top clock network's power of release-10, its cause and a trial tree
=====================================================================================

Release-10 (0384295) read 39.67 mW on the workload at TT (sign-off
39.6665 mW), over release-9's 39.62 mW and the 39.63 mW listed in
release-8. By group of cells (``make power-breakdown``) only the top's clock
network moved: 2.123 mW in 310 cells in release-9, 2.173 mW in 338 cells in
release-10; the top's registers, logic and hold buffers and the tiles moved
by less than 0.01 mW each (runs/release-10.rst).

Where the top's clock power goes
--------------------------------

Read from release-10's tree stage log and its power report by instance:

* Group balance. The tree balances every leaf group against the latest
  one. The groups of the clock-gated registers of ``ingest`` and
  ``beam_output`` arrive latest (396 to 400 ps at SS at the tree stage,
  against 335 to 377 ps for the other groups), so every other group took
  BUFx4 delay steps of its own in front of its front buffer: 76 of them.
  A BUFx4 step takes some 2.5 to 3 uW at TT (1.6, 1.8 and 2.6 uW of
  internal power in the R, L and SL flavours, and about 1.1 uW switching
  its output net).
* The register trunk. The last of 0384295's BUFx4 trunk steps left twelve
  tiles early by more than half a buffer, and the BUFx4 placed in front of
  each of those tiles' buffers took 39 uW.
* The tiles' own branch buffers (16 BUFx12f) take about 10 uW each, half of
  it switching the tile's 10.35 fF clock pin.

The first two are clock cells that the skew repair's balance added, and
both can be fewer: a step in front of a quarter's or a tap's buffer delays
every group below it for the power of one, and the last trunk step can be
picked so that no tile is left a half buffer early.

The change (2e081e3)
--------------------

* A quarter, then a tap, whose groups all lie early against the latest
  group takes BUFx4 delay steps in front of its own buffer while its latest
  group lacks more than 20 ps, the last in the threshold flavour that
  brings that group nearest the latest. The groups then take what they
  still lack in steps of their own, as before.
* The last register trunk step takes whichever of BUFx12f and, where it
  drives only the step before it, BUFx4, each in the L, R and SL flavours,
  leaves the tiles' pairs nearest 3 ps early at SS with no tile late.

Runs
----

Both from release-10's placed cluster (``4_place.odb``; the cluster's RTL,
SDC and flow up to placement are those of 0384295) and release-10's tile,
each in a clean clone under /var/cache, through ``make cluster-gds
cluster-views-final`` and then ``signoff run signoff/rxbf_cluster.toml
--only timing,power,clocks,electrical -j 4`` with an ``--out`` of its own.

dev18 (the change, ``CLUSTER_THREADS=8``), 15:26 to 16:05 UTC, exit code 0,
SIGNOFF PARTIAL (only the selected checks ran; each of the nine passed):

.. list-table::
   :header-rows: 1

   * - figure
     - release-10 (0384295)
     - dev18 (2e081e3)
   * - shared delay steps (quarters and taps)
     - none
     - 7
   * - group delay steps
     - 76
     - 38
   * - group trim: dropped / kept / none
     -
     - 13 / 16 / 12
   * - register trunk steps; last step
     - 6
     - 6; BUFx12f SL, the tiles' pairs within 10.6 ps of 3 ps early
   * - tile delay steps
     - 12
     - 0
   * - clock buffers at the tree stage (of them BUFx4)
     - 295 (100)
     - 256 (61)
   * - groups' arrival at SS at the tree stage
     -
     - 505.0 to 528.4 ps
   * - setup at SS, hold at FF (sign-off)
     - +7.9 ps, +3.3 ps
     - +4.99 ps, +3.02 ps
   * - power of the top's own cells on the workload at TT (sign-off)
     - 8.073 mW (power breakdown)
     - 7.998 mW

With release-10's tiles (16 x 1.9744 mW) the top's 7.998 mW gives about
39.59 mW in all. Sign-off's clock skew figure, the whole cluster power and
the breakdown by group of dev18 were not read before that machine's builds
were lost. Release-11 (runs/release-11.rst) built the change from an empty
build and gives them: 39.61 mW, 40.8 ps of top clock skew at SS. Its tree
stage took 7 register trunk steps where dev18's log was noted at 6, so the
two layouts are not the same; why was not found.

dev19 (the change, and a BUFx4 in place of each tile's BUFx12f branch
buffer, ``CLUSTER_THREADS=6``) started at 15:40 UTC; its build was lost
with the machine before any of its figures were read. The BUFx4 branch
buffers were not taken into the flow.

Neither dev18 nor dev19 has a layout picture: their builds were lost before
one was taken. The layout of the change is release-11's
(``runs/release-11.png``).
