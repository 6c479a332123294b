Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan added
three cases (R2-1 to R2-3). Each case below held for the plan as reviewed,
and the plan and the specification were changed. No requirement was eased.
Bench runs are named by their plusargs (``test=NAME``) and run in CI through
``signoff run --only bench``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A stop froze the ring right after channel 63, so the beams still in
       the ring and tiles were lost at the restart. A one-frame run gave no
       beam.
     - The stop closes the ingest after channel 63 and drains. Stop 16
       injects zero words and the ring, tiles and adder run on until beam 3
       of the last frame is in the output FIFO.
     - ``test=stop_restart`` counts four bit-exact beams per accepted frame
   * - DR-2
     - high
     - One fixed loop wrote every picked sample to one entry, and tiles 8 to
       15 take their sample in the next loop pass, so beams mixed samples of
       two frames.
     - Each tile counts its periods and frame parity from its own swaps, and
       the decode applies them to the register-file fields. Start offsets
       are written with the loop store.
     - ``test=workload`` checks every beam of every tile bit-exactly, and the
       model's cycle-level run agrees with its direct formula
   * - DR-3
     - high
     - A rotation that never restarts drifts, because a Q1.15 step is not of
       unit magnitude, and beam 0 used weights already rotated.
     - The rotation restarts from the stored base weight in every frame.
     - ``test=long`` (210 frames)
   * - DR-4
     - high
     - After a core reset mid-frame the ingest took a mid-frame sample as
       channel 0, and every later beam was wrong.
     - ``smp_first`` marks channel 0. After a start the ingest drops samples
       until the marker. A misplaced marker sets a sticky framing error.
     - ``test=reset_core``, ``test=framing``
   * - DR-5
     - medium
     - A registered ``smp_ready`` with a synchronous reset accepted a sample
       on the first edge of a reset.
     - The port registers are cleared by the pin and by every stage of the
       reset pipeline.
     - ``test=reset_core``
   * - DR-6
     - high
     - A write refused while running was performed after a core reset,
       because the reset cleared the core side's acknowledge while the
       request was still high.
     - The core-side handshake registers are reset by ``cfg_rst_n`` through
       a reset synchronizer. No request is performed during a core reset.
     - ``test=regport``
   * - DR-7
     - high
     - A registered ``beam_ready`` let the output deliver each beam twice.
     - ``beam_ready`` drives the output register's load enable and the FIFO
       read directly.
     - ``test=workload`` and ``test=random`` check each beam exactly once
   * - DR-8
     - high
     - The first tile area left 0.07 um2 per logic cell, below any ASAP7
       mix, so the tile would not fit at 62%.
     - The tile is sized from the measured cell area at 62%.
     - runs tile-synth-1 and tile-place-1 (2,290 um2 of cells, core sized
       at 62% of the scan netlist)
   * - DR-9
     - medium
     - A tile height that was not a whole number of rows and a tile pitch
       that was not a multiple of the M4 and M6 pitches put every second
       tile's pins off the top's tracks.
     - Tile height is a whole number of rows and the tile pitch is a
       multiple of 0.192 um.
     - the floorplan check in CI (tile pins on track, cluster pitch a
       multiple of 0.192 um)
   * - DR-10
     - high
     - A short clock branch for the ring port registers failed the port
       register skew check and added hold skew.
     - One balanced tree reaches every tile register, and the top's tree
       matches the tile's insertion delay.
     - the tile's port registers lie within 28.9 ps of its mean arrival
       (tile-signoff-3, clocks check; 28.7 ps in tile-signoff-9). At the
       top the own clock tree check and flat timing across both final
       netlists measure the pairs: they missed at first (tile pins against
       their stops up to 48.2 ps, ring skew up to 88.5 ps at SS,
       cluster-signoff-1), and both pass in release-4 (tile pins within
       24.0 ps, ring skew at most 28.2 ps, own-checks-8)
   * - DR-11
     - note
     - Real partials cannot saturate a beam, and the three-multiply product
       is exact only with 17-bit pre-sums.
     - The bench reaches beam saturation with a program that injects loaded
       register-file words. The multipliers take 17-bit pre-sums.
     - ``test=saturate_beam``
   * - R2-1
     - high
     - The front end goes quiet after its last frame and the host then
       clears RUN. The shortage stall froze the sequencer's counters, so
       the frame boundary never came, the drain never started and the last
       beams stayed inside. The same held for a frame whose last samples
       arrived slowly, which the shortage stall left in the ingest FIFO.
     - RUN is checked at a frame boundary even while frozen, and the drain
       then starts without waiting for samples. While running, the stall
       counts the committed edges exactly, so every sample that has arrived
       is injected and the frame reaches its boundary.
     - ``test=stop_restart`` (stop with the input quiet), ``test=slow_tail``
       (stops after frames whose last samples arrive slowly)
   * - R2-2
     - high
     - A rotation left in a frozen tile pipeline retired after the restart
       and wrote an old weight over a newly loaded one.
     - The start edge clears every in-flight write enable, inject and valid
       bit of the tile pipeline, and ROT writes lane 0 only.
     - ``test=reload`` (stop, reload and start without a reset)
   * - R2-3
     - high
     - With a one-cycle reset the port could reopen while the second reset
       stage was still low, and a sample was lost.
     - ``smp_ready`` is held low while the pin or either reset stage is
       low, and ``beam_valid`` while either stage is low, which still closes
       it one edge before the output FIFO enters reset.
     - ``test=reset_core`` (one-cycle reset, both ports checked edge by
       edge)

Routed design
-------------

A reading of the scripts, run records and reports of the routed design at
both levels gave six more cases (RD-1 to RD-6). No flow was run for the
reading itself. Each fix below names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RD-1
     - high
     - The ``rst_n`` pin at the north edge closed the beam port at the south
       edge in the same cycle, some 390 um of spine in the 626 ps that the
       input budget leaves. It failed by 31.9 ps in cluster-signoff-2 and
       passed in cluster-route-2 only as that placement fell.
     - The beam port closes from reset stage 1, one edge later and still
       one edge before the output FIFO enters reset. The pin feeds only
       registers beside it (Specification, Reset).
     - ``test=reset_core`` checks both ports on every edge of three
       resets and fails on the old port term; no ``rst_n`` path among the
       worst in cluster-signoff-5 (setup +3.98 ps)
   * - RD-2
     - high
     - Each stop's scan enable net carried some 75 flops behind one
       buffer. Global routing estimated 188 to 244 ps of slew where
       extraction gave up to 345 ps, and the ECO swapped thresholds only.
     - The tree stage takes placement's scan enable buffers out and gives
       each stop, and each compact group of other flops, a buffer sized for
       its pins and wire. Global-route repair works 25% below the slew
       limit, and the ECO repairs slew, capacitance and fanout on the
       extracted layout with incremental routing.
     - electrical passes in cluster-signoff-3 to -8. On release-1's
       cluster the ECO repaired 4 slew misses and, since commit 4183331,
       98 hold misses with 176 delay buffers, but its route in the same
       session broke the layout rules (cluster-signoff-7); the ECO now
       routes a repaired layout from the guides in a session of its own
       (commit df12ace), and cluster-signoff-8 passes
   * - RD-3
     - high
     - The stock register tree spread one stop's registers over 50 ps and
       the stops over 92 ps, and each tile pin was balanced to the middle
       of its view's clock path, so the ring skew reached 88.5 ps.
     - Each stop gets its own small tree, the stops are padded to one
       arrival, and each tile pin is balanced against the middle of its
       ring port registers' arrivals, written beside the view, at the tree,
       at global route and by flavour swaps on the extracted layout.
     - flat timing read 61.8 ps on cluster-route-4 and 32.8 ps at SS and
       38.2 ps at FF on cluster-route-5. With the tile's ``ring_inject``
       register on the other ring port registers' clock and the skew read
       from the clock arrivals (RR-4), release-4 reads 23.6 ps at SS,
       25.5 ps at TT and 28.2 ps at FF (own-checks-8): met, with little
       margin at FF (RR-5)
   * - RD-4
     - medium
     - The timing ECO read the SDC before the parasitics, so the port
       budgets counted from a mean clock arrival without wires.
     - The ECO and the final report read the SDC, the parasitics, the SDC
       and the parasitics again. The view stage had the same fault and now
       reads both again after its extraction.
     - tile-route-2 (ECO hold +5.5 ps against sign-off's +5.4 ps),
       cluster-route-5
   * - RD-5
     - medium
     - The cluster was placed and clock-treed on the tile's views from
       before the tile's ECO.
     - Every cluster stage from the floorplan on lists the final tile
       views among its inputs, so make rebuilds the tile to its final
       views first.
     - ``make -n cluster-place`` from an empty build lists the tile's
       stages to its final views first; cluster-route-4 and -5
   * - RD-6
     - low
     - The tile and cluster back ends repeated each other in fill, final
       reports and tree reporting.
     - One fill and final stage with per-level settings, and shared steps
       for the tree and route reports, fill and extraction. The repair steps
       of the tree and route stages still repeat each other.
     - tile-route-2 and cluster-route-4 ran the shared scripts

Release run
-----------

The release runs (release-1, runs/release-1.rst, release-3,
runs/release-3.rst, and release-4, runs/release-4.rst) and the work on
their cluster gave five more cases.
Each names the run that found it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RR-1
     - high
     - Extraction of release-1's cluster read hold at -25.4 ps at FF where
       global route read +15.0 ps, on paths from the beam output registers
       into the output FIFO. Each entry's clock gate hangs behind a
       BUFx12f on a long wire (57.9 ps), which the estimate missed by some
       40 ps, and no cell on the data path could be slowed by a swap.
     - The ECO repairs hold misses with delay buffers (commit 4183331).
       Since commit 7809c33 the scripted tree moves each clock gate that
       fronts a group to the middle of its registers and gives the gates
       a tap of their own, so the long wire is the tap's, in front of the
       gate, and the wire after it is short.
     - the ECO at 2c366bb: 98 endpoints, 176 buffers, hold +3.9 ps
       (cluster-signoff-7); release-11 at 2e081e3: hold +8.4 ps at FF on
       the extracted layout before the ECO, no hold buffer in the ECO,
       hold +3.7 ps at FF in the cluster's sign-off
   * - RR-2
     - high
     - The ECO routed its changes in its own session: it stopped on
       DRT-1231, a second route in the session kept the first one's 202
       violations, and the session extracted before writing, which drops
       the router's min-area patches (11,418 markers in
       cluster-signoff-7). A fresh route of that layout crashed.
     - A repaired layout loses every signal wire, keeping its guides, and
       is routed, filled, written and extracted in a session of its own
       (``flow/eco_route.tcl``); the swaps follow in another (commit
       df12ace).
     - release-1's cluster with the ECO at df12ace: 0 router violations,
       SIGNOFF PASS (cluster-signoff-8)
   * - RR-3
     - medium
     - Flat timing read the SDC's port budgets from a mean clock arrival
       over the tiles' registers too, 50 ps later than sign-off's, and
       missed setup by 10.9 ps at SS on ``beam_ready``.
     - ``make flat-timing`` writes each mode's SDC with sign-off's
       reference register and reads that (commit d4ed8e2).
     - flat setup +6.6 ps at SS on cluster-signoff-7's output, as sign-off
   * - RR-4
     - medium
     - Flat timing took a ring pair's skew as the mean of the timer's setup
       and hold clock skews. Those carry the check's clock uncertainty
       (35 ps setup, 8 ps hold), so the mean lay 13.5 ps above its value
       without the uncertainty, towards a late launch: on release-1's
       signed-off layout at FF it read 33.1 ps (19.6 ps without the
       uncertainty) for stop 0 to tile 1, whose clock arrivals are 26.0 ps
       apart, and the same offset shrank the pairs whose launch is early,
       such as tile 3's ``ring_out`` pairs.
     - The skew of a pair is the difference of the two clock pins' mean
       arrivals, the mean of the latest and the earliest (commit ef9f1a8).
     - own-checks-7 on release-3's sign-off outputs at ef9f1a8: 24.5 ps at
       SS, 23.8 ps at TT, 29.4 ps at FF (tile 3), where own-checks-6 read
       28.5, 29.9 and 33.1 ps; release-4 (own-checks-8) 23.6, 25.5 and
       28.2 ps; ``test_flat_timing.py`` still fails on the late clock of
       tile 0 (362.6 ps at SS, on release-1's layout)
   * - RR-5
     - medium
     - The cluster's back end balances each tile at FF with the fast
       corner's earliest arrivals at the stops and the tile pin, but adds
       the view's ring port figure, which the view stage takes from the
       latest arrivals. Without any derate the tile's latest arrivals run
       some 6% above its earliest (130.8 against 123.0 ps at a capture
       register at FF), so the back end counts each tile about 6 ps late
       at FF and leaves it early. By flat timing of release-1's signed-off
       layout, the delay that would centre each tile between its stops is
       +3.3 ps on average at SS and +7.7 ps at FF. Tile 3 needs +21.0 ps at
       FF; after the ECO's flavour swaps on its one delay buffer the back
       end itself still counted it 13 ps early at both corners.
     - The view stage writes the ring port figures of the earliest
       arrivals beside the latest, and the cluster compares its fast corner
       with those (commit b065003). The ECO adds a BUFx4 in front of each
       tile that one more buffer, in some flavour, brings closer to its
       stops at the worse corner, routes it with the electrical repair and
       trims its flavour after the reroute.
     - cluster-eco-trial-2 on release-4's layout: 10 delay buffers, ring
       skew by flat timing 19.6, 15.8 and 19.2 ps at SS, TT and FF (23.6,
       25.5 and 28.2 ps before); release-11 at 2e081e3, the release run of
       release 1.4, whose back end balances each tile on its ring register
       pairs from these figures: flat ring skew 12.4 / 13.3 / 15.0 ps at SS, TT
       and FF

Clock plan of release 1.1
-------------------------

The scripted clock tree of the top and the scan chains reordered after the
tree (see the specification, Core clock) were worked through case by case
before they were built into a release, from the requirements and the
specification alone. Each case was worked with a delay model of its own (25 ps for a lightly loaded buffer at SS,
wires of 19.3 ohm/um on M4 and M5), so the figures in the failing cases
are the review's estimates, not run results.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CR-1
     - high
     - The plan listed the tile branch as middle, pairs of rows, rows and
       tiles, so the middle buffer would drive four pair buffers over
       379 um of wire, 110 ps of slew against the 60 ps limit, and the
       outer rows would get 25.6 ps more wire than the inner ones, which a
       BUFx4 balanced at SS leaves 11.4 ps off at FF.
     - The text was wrong, not the tree: the branch is binary with the
       register trunk's geometry (root, halves, pairs, tiles), and the
       specification now says so. A first build forked the tile branch
       away from the middle and left the upper tiles 31 to 42 ps early at
       FF once balanced at SS, so the fork now stands at the middle beside
       the trunk's centre buffer, and a tile's delay step takes the flavour
       that leaves the smaller error at either corner.
     - cluster-tree-1 (tiles within 10.7 ps of their stops at SS and FF
       with the fork at the middle, 42.3 ps without); clock slew in the
       cluster's sign-off of release-11 (PASS); ring skew by flat timing in
       release-11's own checks, 12.4 / 13.3 / 15.0 ps at SS, TT and FF
   * - CR-2
     - low
     - The register trunk's delay steps drive both halves, 2 x 94.9 um of
       wire, 56 to 68 ps of slew on M4 and M5 by the review's model.
     - None in the plan. The step that drives the halves is a BUFx12f
       (later steps, which drive only the step before them, may be BUFx4),
       and the estimate of the built tree gives 42.8 ps of slew at the
       last step at SS.
     - cluster-tree-1; clock slew in the cluster's sign-off of release-11
       (PASS)
   * - CR-3
     - low
     - ``scan_en`` in functional mode: 450 ps outside the cluster and the
       tile's 676 ps share leave the top's run to row 0 50 ps short, and
       the lockup latch at a tile's entry halves the cycle for
       ``scan_in``.
     - None needed. The cluster's functional SDC holds ``scan_en`` low by
       case analysis (a written exception), so functional mode times no
       shift path at the top. Shift is timed in scan shift mode at 10 ns.
     - cluster sign-off of release-11, scan shift mode (PASS), whose SDC
       holds the scan flops' SE pins so that every chain hop is timed
       (``make shift-timing-cluster``)
   * - CR-4
     - low
     - A lockup latch at a tile's exit is clocked by the top, so the tile's
       last flop to the latch needs about 46 ps of hold at FF with OCV,
       more than clock-to-output and wire give.
     - None in the structure. The scripted tree hangs each tap's lockup
       latches on a leaf of their own, straight on the tap, balanced at
       their opening (falling) edge, so their closing rising edge comes
       some 40 ps before the flops' and the hold check at their input
       gains that much; hold repair buffers what remains. Those buffers are
       counted with the scan hold buffers.
     - hold at FF in the cluster's sign-off of release-11 (+3.7 ps in
       both modes); the hold buffer counts of the tree and route stages
       (release-11: 488 at the tree, 625 after global route)
   * - CR-5
     - low
     - The ring skew check takes one register pair per ring path, the
       timer's worst, so ``ring_inject``'s 79 other stop registers are not
       measured, and they differ by the stop's spread of a few ps.
     - None needed: the case does not hold. The flat check times a pair
       for every stop register that ``ring_inject`` reaches and fails a
       tile whose ``ring_inject`` group has other than 80 pairs
       (``scripts/flat_timing.tcl``, read for this entry; its ring-paths
       item counted 3,792 pairs in release-7 to release-11). Since release
       1.1 the back end balances each tile on the same pairs, the 80 of
       ``ring_inject`` included.
     - ring-paths and ring-skew items of flat timing in release-11's own
       checks
   * - CR-6
     - note
     - Stops 3 and 4, and 11 and 12, sit in different halves of the trunk,
       so their hop shares only the trunk above the centre, about 11 ps of
       hold derate at FF against 6 to 8 ps for hops within a half.
     - None in the structure. Hold repair covers those hops.
     - hold at FF in the cluster's sign-off of release-11 (+3.7 ps)
   * - CR-7
     - high
     - Found in cluster-route-7, not by the review. Detailed routing
       slowed the lower half of the register trunk by 35 to 49 ps against
       the global route's estimate and the upper half by 15 to 21 ps, so
       the tiles of rows 0 to 3 came out 22 to 41 ps late against their
       stops and those of rows 5 to 7 up to 15 ps early, at SS and FF alike.
       The ECO could only add delay in front of an early tile.
     - The ECO compares the register taps on the extracted layout and puts
       BUFx4 steps in front of the early ones, counts the stops' moves when
       it chooses the early tiles, routes all new buffers with its
       electrical repair, and trims the flavours of the taps' last buffers
       and the tiles' delay buffers after the reroute.
     - cluster-route-7's ECO (see runs/cluster-tree-1.rst); release-7,
       whose ECO still left tiles 1 and 15 at 32.4 ps by flat timing when
       two taps' steps came out later than predicted, and the ring trim
       after the reroute that followed (runs/cluster-eco-ring-1.rst);
       release-11's flat ring skew, 12.4 / 13.3 / 15.0 ps at SS, TT and FF
