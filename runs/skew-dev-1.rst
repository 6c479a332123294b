skew-dev-1: the top register tree skew of release-9, its cause and three trial layouts
======================================================================================

Four cluster runs on this machine, each from its own clean clone under
/var/cache, with ``CLUSTER_THREADS=8``, followed by sign-off of the cluster
with ``--only`` and an ``--out`` of its own:

=======  ========  ==========================================================
run      commit    what it built
=======  ========  ==========================================================
rel8     5e60db5   release-8's cluster again, from synthesis, on release-9's
                   tile (the tile's RTL, SDC and flow did not change between
                   5e60db5 and 8a4771d, and release-9's tile sign-off repeats
                   release-8's to the last digit)
dev15    9834d73   the lockup latches on leaves of their own, from release-9's
                   placed cluster (``4_place.odb``)
dev16    7f179a6   dev15 and the group trim, from the same placement; then the
                   whole cluster sign-off and the own checks
dev17    0384295   dev16, BUFx4 register trunk steps and BUFx2 lockup leaves,
                   from the same placement; sign-off of timing, clocks,
                   electrical and power
=======  ========  ==========================================================

The clusters of dev15 to dev17 start from release-9's placed database,
since the cluster's RTL, SDC and flow up to placement are those of
8a4771d. In their checkouts the tile's tree stage would have run again,
because ``flow/scan_reorder.py``, which the tile shares, changed. The tile
has no lockup latch; the new script run on release-9's tile
``5_1_tree.odb`` wrote a ``5_1_scan.odb`` and chain list byte for byte
equal to release-9's, so the tile's stage record was brought up to date by
hand in these three checkouts and its layout kept. A release run builds
both levels from an empty folder.

rel8 repeats release-8
----------------------

rel8's cluster sign-off reads a clock skew of 71.608 ps, a mean clock
arrival of 508.26 ps, setup +16.8 ps at SS and hold +5.45 ps at FF:
release-8's figures (71.6, 508.3, +16.8 and +5.5 ps). Its reports stand
in for release-8's, which were no longer on this machine.

What sign-off's figure spans
----------------------------

Sign-off's timing folder lists each register clock pin with the arrival
that its figure uses. Read beside the timer's arrivals on the same
netlist and SS parasitics (a scratch script, not kept), each entry is the
middle of the pin's earliest and latest arrival with the derates, at the
pin's active edge:

* a flop, ``u_row_5/wr_data[21]$_DFF_P_/CLK`` in release-9: rising edge
  456.3 and 523.5 ps, listed at 489.9 ps;
* a lockup latch (DLLx1, open while the clock is low),
  ``scan_lockup_1_0/CLK``: falling edge 1,072.9 and 1,146.3 ps, listed at
  554.1 ps, that is the falling edge less half the period (555.6 ps).

The 64 lockup latches of the top are thus timed at the falling edge. The
own clock tree check took the rising edge at every register. In the tree
of release-9 the falling edge trails the rising edge by 27 to 47 ps at the
top's registers and by 37 to 47 ps at the latches: about 2 ps for each
BUFx12f on the way and 6 ps for each BUFx4 (the clock path of
``scan_lockup_0_4``, without derates: 47.1 ps behind, after the root, two
trunk buffers, the centre, seven register delay steps, a half, a quarter,
one tap ECO step, the tap, two balance steps, the front and the leaf).

==========================  ==================  ==================
SS, derated middle (ps)     release-8 (rel8)    release-9
==========================  ==================  ==================
flops, earliest             491.4               489.9
flops, latest               521.2               528.6
flops, span                 29.8                38.7
latches, latest             562.9               568.3
sign-off's clock skew       71.6                78.4
own check, rising edges     29.8                40.3
==========================  ==================  ==================

Cause. In both releases sign-off's figure runs from the earliest flop to
the latest lockup latch: the tree hung the latches on the flops' leaves
(the scan reorder moved each to the leaf of the flop that launches into
it) and balanced every group on its rising edge, so the latches opened 35
to 45 ps after the latest flop. Release-9 made it worse in two ways,
neither caused by the ten new cells as such: the layout of the new RTL
moved the groups' mean arrivals by -19.8 to +20.6 ps against release-8
(the row 0 registers and the row 5 write-bus gate 19 to 20 ps earlier,
stops 0 and 16 20 ps later), so the flops spread 8.9 ps wider, and the
latest latch (behind two BUFx4 balance steps) came 5.4 ps later. The
groups are balanced on placement parasitics, and after routing only the
taps are trimmed, not the groups under them. At placement release-9's
groups already spread from 504.0 to 525.3 ps, as a group's last BUFx4 step
can overshoot by up to 25 ps.

The repair
----------

* ``mean_arrival`` (``flow/cluster_tile_clock.tcl``) counts a latch at its
  falling edge less half the period, in the group balance, the ECO's tap
  trim and the reports; the own clock tree check does the same.
* Each tap's eight latches hang on a leaf of their own, straight on the
  tap, and the group balance brings their falling edge to the flops'
  rising edge. The scan reorder no longer moves them.
* After the register trunk's delay steps, every group but the stops takes
  for its last delay step none or the flavour that leaves it nearest the
  stops' mean (9834d73 left the latch groups 20 to 25 ps late because those
  steps come after the balance).

==================================  ==========  ==========  ==========
cluster                             dev15       dev16       dev17
==================================  ==========  ==========  ==========
groups at placement, SS (ps)        504.0 to    503.8 to    507.0 to
                                    540.4       523.4       526.8
lockup groups at placement (ps)     520.0 to    505.9 to    508.0 to
                                    540.4       520.0       522.2
sign-off clock skew, SS (ps)        43.6        36.7        33.7
sign-off mean arrival (ps)          525.9       522.0       516.9
setup at SS (ps)                    +4.4        +8.3        +7.9
hold at FF, both modes (ps)         +1.6        +6.2        +3.3
power, workload at TT (mW)          not run     39.66       39.67
==================================  ==========  ==========  ==========

In dev15 the ECO's tap balance took every tap to the latest, row 2's, whose
mean the late latch group had raised, and the whole top moved 16 ps later.

dev16: the whole cluster sign-off passed (29 checks), with 39.66 mW on
the workload at TT. The own checks passed: the top's clock tree reads
36.7 / 26.5 / 24.2 ps at SS / TT / FF (522.0 / 401.9 / 333.9 ps
insertion), flat ring skew 13.9 / 14.1 / 15.4 ps, flat hold at FF +6.8 ps,
tile pins against their stops 14.5 ps at SS. The own clock tree check of
9834d73, with the active edge, on release-9's sign-off netlist and
parasitics reads 78.4 / 58.2 / 51.2 ps at SS / TT / FF and 510.0 ps at
SS, sign-off's figures.

Power. dev16's top cells take 38 uW more than release-9's (8.067 against
8.029 mW; the tiles' 31.59 mW is unchanged). The eight BUFx4 lockup leaves
and their eight BUFx4 steps take 46 uW, and the flops' leaves 13 uW less
now that they no longer drive the latches. dev17 made the lockup leaves
BUFx2 (39 uW for the sixteen cells) and all register trunk steps after the
first BUFx4 while the tiles lacked more than 40 ps: two BUFx4 and four
BUFx12f took 50 uW where seven BUFx12f took 64 uW. But the coarser steps
left every tile early by more than half a buffer, the tile balance added a
BUFx4 in front of each of the 12 tiles that were, and those took more than
was saved: dev17 read 39.67 mW, 6 uW over dev16. That change is in
release-10 (0384295), which was started before dev17 ended.

Layout pictures
---------------

The pictures that the final stage draws of the filled cluster, before the
ECO: dev15 in runs/skew-dev-1-dev15.png and
dev16 in runs/skew-dev-1-dev16.png. dev17's layout is release-10's, byte
for byte from the tree stage on, and its picture is runs/release-10.png.
rel8's cluster is release-8's, whose picture is runs/release-8.png.
