# Ocala-RXBF

Ocala-RXBF is the receive beamforming cluster of a handheld ultrasound SoC,
built on ASAP7 at 900 MHz. Sixteen DSP tiles, each a hardened partition
(`rxbf_tile`), sit in two columns on either side of a spine that carries a
17-stop, 80-bit ring. The front end delivers 64 channels of Q1.15 complex
samples, each tile applies fine steering and apodization to its four
channels, and the top level (`rxbf_cluster`) sums the tiles' partials into
four beams per frame, one beam every 16 cycles at full rate.

![signed-off cluster, release-8 at 5e60db5](runs/release-8.png)

Release 1.1 is commit 5e60db5, built and signed off by release-8
(runs/release-8.rst): `make signoff` from a clean clone of that commit with
an empty build took the tile and the cluster to GDS, gave SIGNOFF PASS from
the installed `signoff` command at both levels, and then passed every one
of the project's own checks, the ring skew by flat timing included, in
1 hour 57 minutes (7,037 s). Release 1.0 is commit 460d5ba, whose flow is that of ef9f1a8
and whose run is release-4 (runs/release-4.rst); a checkout of either commit
rebuilds its release with the command under Release. The repository keeps
no tags, so a release is named by its commit and its run. What stays open
is listed under `Open`.

## Targets

Figures from release-8 at 5e60db5: sign-off's figures of the tile and the
cluster, and the own checks on sign-off's outputs, all in that run, beside
release-4's (release 1.0).

| target | specification | release-8 (release 1.1) | release-4 (release 1.0) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty, 8 ps hold | 1.111 ns | tile setup +13.25 ps, hold +5.96 ps; cluster setup +16.8 ps, hold +5.5 ps (sign-off, extracted, both modes, SS to FF) | tile +10.7 / +4.8 ps, cluster +6.7 / +3.9 ps |
| throughput | one beam every 16 cycles | 16.0 cycles (bench, full-rate workload) | 16.0 cycles |
| tile cells | about 25,000 (limit 50,000) | 15,890 logic cells, 2,791 flops; 17,566 placed in the final tile | 15,890 logic cells; 18,694 placed |
| top cells of its own | about 15,000 (limit 30,000) | 11,599 logic cells; 13,814 placed | 11,599; 16,220 placed |
| cells in all | about 415,000 | 265,839 logic cells; 294,886 in the flat design (16 x 17,566 + 13,814, flat timing's count) | 265,839; about 315,000 placed |
| outline | tile at most 4,125 um2, cluster at most 76,800 um2 | tile 4,124.9 um2 (90.936 x 45.36 um), cluster 76,788 um2 (194.928 x 393.930 um) | the same |
| tile utilization | 62% | 61% placed with scan; 65.0% in the final tile with its clock tree and hold buffers | 61.3% placed; 67.3% final |
| scan | full scan, 4 chains a tile, 9 at the top | shift simulation through every chain of both final netlists passes | passes |
| channels between tiles | at most 8 um | 2.064 um | 2.064 um |
| SLVT share | at most 35% at each level | tile 0.93%, top 1.51% | tile 1.05%, top 1.39% |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile M2 to M6, top M2 to M7, M8 and M9 the mesh with the supply pins | the same |
| static IR drop | 3% per rail, shared as tile 0.8% and top 2.2% | tile 0.16%; top 0.74% on the planned bumps | tile 0.17%, top 1.02% |
| ring skew, stop register to tile port register | at most 30 ps | 19.7 ps at SS, 16.1 ps at TT, 17.7 ps at FF (tile 1 at SS) | 23.6 / 25.5 / 28.2 ps at SS / TT / FF |
| power | none set | 39.63 mW on the workload at TT, 31.59 mW of it in the tiles | 41.6 mW, 32.1 mW in the tiles |
| layout rules | no violation | 0 router and 0 DRC markers at both levels | the same |
| sign-off | SIGNOFF PASS at both levels in one run | PASS at both levels, and every own check | the same |

Release 1.1's own targets (clock trees, hold buffers and power), each
from release-8 at 5e60db5, beside release-4 at ef9f1a8:

| figure | release-4 | target | release-8 | met |
|---|---|---|---|---|
| top register tree at SS | 421.5 ps insertion, 118.8 ps skew (sign-off) | skew at most 60 ps, insertion reported | sign-off: 508.3 ps mean arrival, 71.6 ps skew; own clock tree check over the top's 2,760 `clk` registers: 507.3 ps insertion, 29.8 ps skew | by the own check; not by sign-off's figure (pending) |
| ring skew, SS / TT / FF | 23.6 / 25.5 / 28.2 ps | at most 25 ps at every corner | 19.7 / 16.1 / 17.7 ps | yes |
| hold buffers in the top, all stages | about 2,400 | at most 1,200 | 590 (469 at the tree, 121 at global route, 0 in the ECO); 402 end at scan inputs | yes |
| hold buffers in a tile, all stages | about 1,330 | at most 665, scan share stated | 420 (407 at the tree, 13 at global route); 89 end at scan inputs in the final netlist | yes |
| power on the workload at TT | 41.6 mW | at most 39.5 mW, broken down | 39.63 mW (breakdown under Power below) | no |
| setup at SS, hold at FF | tile +10.7 / +4.8 ps, cluster +6.7 / +3.9 ps | positive, no level more than 5 ps below its setup | tile +13.25 / +5.96 ps, cluster +16.8 / +5.5 ps | yes |
| two tree stages from one database | differ in four cells | equal | release-7 (df5e666) and release-8 (5e60db5) ran the cluster's tree stage on byte-identical placed databases and wrote byte-identical 5_1_tree.odb, 5_1_cts.odb and scan chains | yes |
| release run time | 2 h 38 min (release-4, beside another run) | shorter | 1 hour 57 minutes (7,037 s) | yes |

Power on the workload at TT by group of cells (`make power-breakdown`, on
sign-off's activity and parasitics, release-8 at 5e60db5; release-4's
(ef9f1a8) groups are sign-off's,
which count hold buffers with the logic):

| group | tile, release-4 | tile, release-8 | top, release-4 | top, release-8 |
|---|---|---|---|---|
| clock network | 0.742 mW | 0.699 mW (540 cells) | 3.51 mW | 2.131 (311 cells) mW |
| registers | 0.450 mW | 0.460 mW (2,791) | 3.17 mW | 3.166 (2,847) mW |
| logic | 0.814 mW with hold buffers | 0.803 mW (13,815) | 2.86 mW with hold buffers | 2.617 (10,066) mW |
| hold buffers | in logic | 0.012 mW (420) | in logic | 0.125 mW (590) |
| total | 2.006 mW | 1.974 mW | 9.55 mW beside the tiles | 8.040 mW beside the tiles |

## Test

    make check

This is what CI runs (`.ci/run`). It checks the reference model and its
cases, runs `signoff run --only lock,design,bench,mutants` on the tile and
`--only lock,design,bench,coverage,mutants` on the cluster (whose bench
covers the tile's RTL too), builds the tile and the cluster through
placement with scan, runs `signoff run --early` on the placed tile and on the
cluster's synthesised netlist, simulates a shift through every chain of the
placed tile, runs the four-state simulation, holds both placed levels to
the floorplan and scan targets with `scripts/check_floorplan.py`, and checks
with `scripts/check_shift_timing.tcl` that each level's scan shift SDC gives
every chain hop a setup and a hold check and leaves no endpoint
unconstrained. The shift simulation, the four-state simulation, the
floorplan check and the shift timing check are each shown failing on a
broken input. The cluster's goals, which now include its
outline, need a layout and are judged by the whole sign-off only. CI took
8 minutes 35 seconds on a clean clone of 373bd3e with an empty HOME.

## Release

    make -j2 signoff SIGNOFF_RECORD=--record

rebuilds both levels from a clean checkout: the tile to GDS with its ECO
and its routed views, the tile's whole `signoff run`, the cluster to GDS on
those views beside it, then the cluster's whole `signoff run` and last the
project's own checks on the netlists and parasitics that sign-off wrote
(`make own-checks OWN_FROM=signoff`). `SIGNOFF_RECORD=--record` has both
sign-offs write their figures to `runs/signoff.csv` in place of comparing
them, for a run whose figures move. Pin the thread counts; release 1.1
was run with `THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14`.

The repository keeps no tags, so a release is named by its commit and
its run. Release 1.1 is commit 5e60db5: release-8 (runs/release-8.rst) ran
the command above with those thread counts from a clean clone of it with
an empty build, alone on the machine's 15 cores except in its first
37 minutes, which ran beside the end of release-7. It took 1 hour 57 minutes (7,037 s):
the tile 35 minutes to its final views (detailed route on 14 threads),
the cluster 30 minutes more to its views after the ECO (detailed route 8 minutes on 8 threads, the ECO with its route from the guides 14 minutes), its sign-off 31 minutes and the own checks 21. The commits after 5e60db5 change only documents, run
records and `signoff/pending`. Release-7 at df5e666 (runs/release-7.rst),
the run before it, built the same tile and the same cluster up to the
ECO's reroute; its ECO left tiles 1 and 15 at 32.4 ps by flat timing, which
5e60db5 mends (runs/cluster-eco-ring-1.rst).

Release 1.0 is commit 460d5ba, which records release-4 and
brings these documents to its figures. Its flow,
constraints, RTL and scripts are those of ef9f1a8 (only comments in
`scripts/flat_timing.tcl` differ), at which release-4 (runs/release-4.rst) ran the
command above from an empty build, with `THREADS=6 CLUSTER_THREADS=8
SIGNOFF_JOBS=6`, in 2 hours 38 minutes beside another run: SIGNOFF PASS
at both levels and every own check passing. The tile took 64 minutes to
its views (detailed route 56 minutes on 6 threads), the cluster 52
minutes more to its views after the ECO (detailed route 19 minutes on 8
threads, the ECO with its route from the guides 23 minutes), its sign-off
25 minutes and the own checks 18. release-3 at 5972396 (runs/release-3.rst,
2 hours 46 minutes with `THREADS=10`) passed both sign-offs too; only its
flat timing at FF failed, on the check's fault that ef9f1a8 mends. Its
tile is byte for byte release-4's, its cluster not quite: the cluster's
tree stage put four cells in the other orientation, and the runs parted
from there. `signoff/pending` is empty at 460d5ba.

    make handoff

gathers the views for chip integration in `build/handoff/`: both GDS, LEF
abstracts with the cluster's supply pins on its M8 and M9 straps, the pin
order (`flow/pin_order.py`), Liberty for SS, TT and FF, final netlists, the
ECO's SPEF, and the SDC of each mode and corner written by the timer with
every port budget resolved to a register clock pin (`scripts/handoff_sdc.tcl`), and
reads every view back in fresh KLayout and OpenSTA sessions
(`scripts/handoff_readback.py`, whose test is `make test-handoff-readback`).
It ran on release-8's build (5e60db5) after that run, and both read-backs pass
(runs/release-8.rst): the cluster's LEF and GDS agree on 210 pins and 402
shapes, and its ports hold +4.8 ps at FF. It left the tile's views as
`make signoff` wrote them (their files kept their times), so it no longer
writes them again.

Other targets:

| command | result |
|---|---|
| `make tile-place`, `make cluster-place` | each level through placement with scan, a database per stage under `build/` |
| `make tile-gds`, `make cluster-gds` | each level to GDS, through clock tree, global and detailed route, fill and the ECO |
| `make tile-views-final`, `make cluster-views-final` | abstract and Liberty of each routed level, one corner a session |
| `make own-checks` | the project's own checks on the final layouts (`OWN_FROM=signoff` takes sign-off's netlists) |
| `make tile-scan-sim`, `make cluster-scan-sim` | shift simulation through every chain of a placed level |
| `make shift-timing-tile`, `make shift-timing-cluster` | every chain hop timed in scan shift mode (`OWN_FROM` as for the own checks) |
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

`signoff/pending` holds two rows: release 1.1's power target (`rxbf_cluster_power`) and its top register tree skew by sign-off's figure (`rxbf_cluster_clock_skew`); the ring skew row and the release run row of release-6 (302d0ea) were taken off on release-8 (5e60db5).

- Power. Release 1.1's target of 39.5 mW on the workload at TT is missed:
  39.63 mW in release-8 at 5e60db5 (39.63 mW in release-7 at df5e666),
  from 41.6 mW in release-4 at ef9f1a8. Two of the job's changes recovered it: the scripted top clock
  tree (the top's clock network from 3.51 to about 2.13 mW) and hold repair
  at its cause (hold buffers from about 23,700 in the cluster,
  16 x 1,330 + 2,400, to 7,310, 0.20 mW in release-8's tiles and 0.12 mW in its top, 5e60db5). The tiles
  take 31.59 mW of the total, 0.699 mW each in their clock network and
  0.460 mW in their registers, so a third attempt belongs in the tile, for
  example a clock tree with smaller leaf buffers or clock gates on the ring
  port's registers; none was made.
- Top register tree skew. Sign-off's clock skew figure of the cluster reads
  71.6 ps in release-8 at 5e60db5 (69.4 ps in release-7 at df5e666)
  against release 1.1's target of 60 ps; release-4's 118.8 ps (ef9f1a8)
  was this figure. The own clock tree check,
  over the top's 2,760 `clk` registers, reads 29.8 ps at SS, 25.4 ps at TT
  and 27.0 ps at FF (release-8, 5e60db5). What sign-off's figure spans beyond those registers
  was not examined. One attempt (the scripted tree) stands against this
  target.
- The tile's tree stage picks the flavour of its `ring_inject` delay
  buffer on estimates that `replace_cell` has dropped (see
  runs/cluster-tree-pairs-1.rst); the cluster's picks estimate the swapped
  nets again, the tile's was left as release-6 (302d0ea) built it, so that the
  tile repeats.
- The ECO's ring trim lets a tap's registers end up to 14 ps from the
  taps' target when its stops take faster flavours for their tiles
  (up to 13.9 ps, row 0, in release-8 at 5e60db5;
  runs/cluster-eco-ring-1.rst).
- The tile's final utilization is 65.0% in release-8 at 5e60db5: the
  specification's 62% is met at placement (61%), and the clock tree and hold buffers add the rest.
- The tile is about 64% of its cell estimate (runs/tile-synth-1.rst), so the
  cluster holds about 295,000 cells rather than 415,000.
- The tree and route stages of the two levels still repeat their repair
  steps (`duplicates` lists `flow/cluster_route.tcl` against
  `flow/route.tcl`), and two test helpers share their shape
  (`scripts/test_power_breakdown.py` with `test_flat_timing.py` and
  `test_handoff_readback.py`).
