# Ocala-RXBF

Ocala-RXBF is the receive beamforming cluster of a handheld ultrasound SoC,
built on ASAP7 at 900 MHz. Sixteen DSP tiles, each a hardened partition
(`rxbf_tile`), sit in two columns on either side of a spine that carries a
17-stop, 80-bit ring. The front end delivers 64 channels of Q1.15 complex
samples, each tile applies fine steering and apodization to its four
channels, and the top level (`rxbf_cluster`) sums the tiles' partials into
four beams per frame, one beam every 16 cycles at full rate.

![signed-off cluster, release-1 with the ECO at df12ace](runs/cluster-signoff-8.png)

Both levels are signed off on one build, with SIGNOFF PASS from the
installed `signoff` command: the tile (tile-signoff-7) and the cluster
(cluster-signoff-8). The build is the release run (release-1): `make
signoff` from a clean checkout at 06af499 with an empty build, which took
the tile through its sign-off and the cluster to its filled layout. There
the extracted cluster missed hold by 25.4 ps at FF, more than the ECO's
threshold swaps can mend, and the run was stopped in the cluster's ECO.
The ECO gained delay buffers for hold and a route of its own from the
guides, and at df12ace it ran on that layout with make's command for the
stage; the cluster's GDS, views and whole sign-off followed. So the design
is signed off, but not in one run from an empty build, and the ring skew
misses its 30 ps at FF by flat timing (33.1 ps on tile 1). What stands is
in `Open` below and in `signoff/pending`, each with its figure and run.

## Targets

Tile figures from tile-signoff-7 (release-1, 06af499). Cluster figures
from cluster-signoff-8 (release-1's cluster with the ECO at df12ace). Flat
and own-check figures from own-checks-5 on the netlists and parasitics of
those two sign-offs.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty, 8 ps hold | 1.111 ns | tile setup +10.7 ps, hold +4.8 ps; cluster setup +6.6 ps, hold +3.9 ps (sign-off, extracted, both modes, SS to FF) | tile-signoff-7 06af499, cluster-signoff-8 df12ace |
| throughput | one beam every 16 cycles | 16.0 cycles (bench, full-rate workload) | tile-signoff-7 06af499, cluster-signoff-8 df12ace |
| tile cells | about 25,000 (limit 50,000) | 15,890 logic cells, 2,791 flops; 18,694 placed in the final tile | tile-signoff-7 06af499 |
| top cells of its own | about 15,000 (limit 30,000) | 11,599 logic cells; 16,205 placed | cluster-signoff-8 df12ace |
| cells in all | about 415,000 | 265,839 logic cells; about 315,000 placed (16 x 18,694 + 16,205) | cluster-signoff-8 df12ace |
| outline | tile at most 4,125 um2, cluster at most 76,800 um2 | tile 4,124.9 um2 (90.936 x 45.36 um), cluster 76,788 um2 | tile-signoff-7 06af499, cluster-signoff-8 df12ace |
| tile utilization | 62% | 61.3% placed with scan; 67.3% in the final tile with its clock tree and hold buffers | release-1 06af499 |
| scan | full scan, 4 chains a tile, 9 at the top | shift simulation through every chain of both final netlists passes | own-checks-5 0559d55 (FF flat at b2c983a) |
| channels between tiles | at most 8 um | 2.064 um | own-checks-5 0559d55 (FF flat at b2c983a) |
| SLVT share | at most 35% at each level | tile 1.05%, top 1.44% | own-checks-5 0559d55 (FF flat at b2c983a) |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile M2 to M6, top M2 to M7, M8 and M9 the mesh with the supply pins | release-1 06af499 |
| static IR drop | 3% per rail, shared as tile 0.8% and top 2.2% | tile 0.17%; top 1.03% on the planned bumps | tile-signoff-7 06af499, cluster-signoff-8 df12ace |
| ring skew, stop register to tile port register | at most 30 ps | 28.5 ps at SS, 29.9 ps at TT, 33.1 ps at FF (tile 1): not met at FF | own-checks-5 0559d55 (FF flat at b2c983a) |
| power | none set | 41.6 mW on the workload at TT, 32.1 mW of it in the tiles | cluster-signoff-8 df12ace |
| layout rules | no violation | 0 router and 0 DRC markers at both levels | tile-signoff-7 06af499, cluster-signoff-8 df12ace |
| sign-off | SIGNOFF PASS at both levels in one run | PASS at both levels on one build; not in one run | tile-signoff-7 06af499, cluster-signoff-8 df12ace |

## Test

    make check

This is what CI runs (`.ci/run`). It checks the reference model and its
cases, runs `signoff run --only lock,design,bench,mutants` on the tile and
`--only lock,design,bench,coverage,mutants` on the cluster (whose bench
covers the tile's RTL too), builds the tile and the cluster through
placement with scan, runs `signoff run --early` on the placed tile and on the
cluster's synthesised netlist, simulates a shift through every chain of the
placed tile, runs the four-state simulation, and holds both placed levels to
the floorplan and scan targets with `scripts/check_floorplan.py`. The shift
simulation, the four-state simulation and the floorplan check are each shown
failing on a broken input. The cluster's goals, which now include its
outline, need a layout and are judged by the whole sign-off only. CI took
21 minutes 37 seconds on a clean clone of aa6ef37 with an empty HOME, at a
lowered priority beside a cluster route (10 minutes 27 seconds on 17c8017
on a quieter machine).

## Release

    make -j2 signoff SIGNOFF_RECORD=--record

rebuilds both levels from a clean checkout: the tile to GDS with its ECO
and its routed views, the tile's whole `signoff run`, the cluster to GDS on
those views beside it, then the cluster's whole `signoff run` and last the
project's own checks on the netlists and parasitics that sign-off wrote
(`make own-checks OWN_FROM=signoff`). `SIGNOFF_RECORD=--record` has both
sign-offs write their figures to `runs/signoff.csv` in place of comparing
them, for a run whose figures move. Pin the thread counts, for example
`THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6`.

release-1 (runs/release-1.rst) ran it at 06af499 from an empty build:
synthesis to the tile's placement in 3 minutes, its detailed route in 74
minutes on 6 threads beside other work, the tile's views at 14:17 (1 hour
24 minutes in) and its sign-off in 16 minutes beside the cluster. The
cluster reached its filled layout in 44 minutes more (detailed route 32
minutes on 8 threads), and its ECO stopped the run. The ECO at df12ace
then took 23 minutes on 14 threads on that layout (its route from the
guides about 20), and the cluster's sign-off 20 minutes on 12 cores. A
second run from an empty build at 4183331 was stopped in the tile's
detailed route to leave the cores to the ECO. No run has yet gone from an
empty build to SIGNOFF PASS at both levels, so no release is tagged: a
clean checkout of a tag must rebuild every view with `make signoff`, and
that has not been shown for the flow as it now stands.

    make handoff

gathers the views for chip integration in `build/handoff/`: both GDS, LEF
abstracts with the cluster's supply pins on its M8 and M9 straps, the pin
order (`flow/pin_order.py`), Liberty for SS, TT and FF, final netlists, the
ECO's SPEF, and the SDC of each mode and corner written by the timer with
every port budget resolved to a register clock pin (`scripts/handoff_sdc.tcl`), and
reads every view back in fresh KLayout and OpenSTA sessions
(`scripts/handoff_readback.py`, whose test is `make test-handoff-readback`).
It ran at b2c983a on release-1's build, the cluster with the ECO at df12ace,
and both read-backs pass (runs/release-1.rst).

Other targets:

| command | result |
|---|---|
| `make tile-place`, `make cluster-place` | each level through placement with scan, a database per stage under `build/` |
| `make tile-gds`, `make cluster-gds` | each level to GDS, through clock tree, global and detailed route, fill and the ECO |
| `make tile-views-final`, `make cluster-views-final` | abstract and Liberty of each routed level, one corner a session |
| `make own-checks` | the project's own checks on the final layouts (`OWN_FROM=signoff` takes sign-off's netlists) |
| `make tile-scan-sim`, `make cluster-scan-sim` | shift simulation through every chain of a placed level |
| `make cases` | regenerates `tests/cases/` from the reference model |

Each stage keeps its database under `build/` and is redone when the content
of its inputs changes, not their dates.

## RTL freeze

The RTL is frozen at commit f8e6da4. The last change before the freeze made
the assertions wait for the reset pipeline, after gate-level simulation from
random starts fired them at the first edges (runs/tile-signoff-1.rst). From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and is recorded with it. One change came since: the beam port
closes from reset stage 1 instead of the pin (commit 7472005, design review
case RD-1), because the pin's path to `beam_valid` across the die failed
setup by 31.9 ps in cluster-signoff-2. Coverage is part of CI from the
freeze (lines and branches at least 90%; both are at 100%, with no
exclusion).

## Tools

The project needs the installed `signoff` command (the sign-off, configured
in `signoff/`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of the OpenROAD
flow scripts (`$FLOW_HOME/platforms/asap7`), all used where they are
installed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected beams |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis, floorplan, grid, placement, clock tree, routing, ECO and view stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each |

## Open

- The decisive run. release-1 went from an empty build at 06af499 to the
  tile's SIGNOFF PASS and the cluster's filled layout; the cluster's ECO
  stopped it, and the cluster passed with the ECO at df12ace on that
  layout (cluster-signoff-8). One run of `make signoff` from an empty build
  at the current commit, about three and a half hours, is the next step.
- The cluster's hold after extraction: -25.4 ps at FF on release-1 where
  global route read +15.0 ps, on paths from the beam output registers into
  the output FIFO. The clock of each FIFO entry's gate runs through a
  BUFx12f that the tree's clock net repair put on a long wire (57.9 ps),
  and the gate then takes 59.1 ps; the estimate at global route missed
  some 40 ps of it. The ECO mends it with delay buffers (176, hold +3.9 ps
  in cluster-signoff-8) and a route of the whole cluster from its guides;
  the long clock wire itself is not yet treated before routing.
- The ECO's route. On release-1's cluster, routing the changed nets in the
  ECO's session stopped on DRT-1231, a second route in the same session
  left 202 violations, extraction in that session dropped the router's
  min-area patches (11,418 markers in cluster-signoff-7), and a fresh
  route of that layout crashed. The ECO now routes a repaired layout from
  the guides in a session of its own and swaps in another (df12ace): 0
  violations and SIGNOFF PASS on release-1's cluster.
- Ring skew (`signoff/pending`): 28.5 ps at SS, 29.9 ps at TT and 33.1 ps
  at FF by flat timing on the signed-off cluster (own-checks-5), against
  30 ps; cluster-route-5 read 32.8, 32.6 and
  38.2 ps. Four attempts: the tile branch balanced to the middle of the
  view's clock path (cluster-route-2, 88.5 ps), stop trees with the tiles
  balanced to their ring port registers (cluster-route-4, 61.8 ps), the
  same on corrected views (cluster-route-5), and the tile's `ring_inject`
  register clocked with the other ring port registers, whose spread fell
  from 23.3 to 4.9 ps at SS (release-1). What limits it now: global route
  leaves a tile up to 12.5 ps early, the ECO's trim only swaps the flavours
  of the delay buffers already in front of a tile, and tile 1 is early at
  FF.
- Flat timing counted the SDC's port budgets from a mean clock arrival
  over the tiles' registers as well, and read setup -10.9 ps at SS on
  `beam_ready`; it now takes sign-off's reference register and reads
  +6.6 ps, as sign-off does.
- The ECO's electrical repair runs once, on the final stage's layout; the
  layout that it routes anew is only reported on.
- The tile's final utilization is 67.3%: the specification's 62% is met at
  placement (61.3%), and the clock tree and hold buffers add the rest.
- The tile is about 64% of its cell estimate (runs/tile-synth-1.rst), so the
  cluster holds about 315,000 placed cells rather than 415,000.
- The tree and route stages of the two levels still repeat their repair
  steps (`duplicates`).
- No release is tagged (see Release).
