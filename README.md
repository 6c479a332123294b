# Ocala-RXBF

Ocala-RXBF is the receive beamforming cluster of a handheld ultrasound SoC,
built on ASAP7 at 900 MHz. Sixteen DSP tiles, each a hardened partition
(`rxbf_tile`), sit in two columns on either side of a spine that carries a
17-stop, 80-bit ring. The front end delivers 64 channels of Q1.15 complex
samples, each tile applies fine steering and apodization to its four
channels, and the top level (`rxbf_cluster`) sums the tiles' partials into
four beams per frame, one beam every 16 cycles at full rate.

![signed-off cluster, release-11 at 2e081e3](runs/release-11.png)

Release 1.4 is commit 2e081e3, built and signed off by release-11
(runs/release-11.rst): `make signoff` from a clean clone of that commit with
an empty build took the tile and the cluster to GDS, gave SIGNOFF PASS from
the installed `signoff` command at both levels, and then passed every one
of the project's own checks, the ring skew by flat timing included, in
2 hours 2 minutes (7,303 s). Release 1.4 changes only the top's register
clock tree: the groups below a quarter or a tap share their delay steps,
and the last register trunk step takes the cell that leaves the tiles
nearest their target, so the top's clock network fell from 2.173 mW in
338 cells to 2.118 mW in 302 and power on the workload at TT from 39.67 to
39.61 mW; sign-off's top clock skew is 40.8 ps against the 60 ps target.
Release 1.3 is commit 0384295 (release-10, runs/release-10.rst), which
balanced the lockup latches at their falling edge and took sign-off's top
clock skew from 78.4 to 33.7 ps. Release 1.2 is commit
8a4771d (release-9, runs/release-9.rst), which mends three faults of
release 1.1: a stop after a frame whose last samples arrived slowly never
drained, a configuration reset during a read cleared `cfg_rdata`, and the
scan shift constraints left the registers behind clock gates out of shift
timing. Release 1.1 is commit 5e60db5 (release-8, runs/release-8.rst), and
release 1.0 is commit 460d5ba, whose flow is that of ef9f1a8 and whose run
is release-4 (runs/release-4.rst). A checkout of any of these commits rebuilds its
release with the command under Release. The repository keeps no tags, so a
release is named by its commit and its run. What stays open is listed under
`Open`.

## Targets

Figures from release-11 at 2e081e3: sign-off's figures of the tile and the
cluster, and the own checks on sign-off's outputs, all in that run, beside
release-10's (release 1.3, 0384295).

| target | specification | release-11 (release 1.4) | release-10 (release 1.3) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty, 8 ps hold | 1.111 ns | tile setup +13.25 ps, hold +5.96 ps; cluster setup +12.1 ps, hold +3.7 ps (sign-off, extracted, functional mode, SS to FF) | tile +13.25 / +5.96 ps, cluster +7.9 / +3.3 ps |
| scan shift at 100 MHz, same corners and margins | 10 ns | tile setup +6,368.2 ps, hold +5.96 ps; cluster setup +4,673.6 ps, hold +3.7 ps (sign-off, scan shift mode, with every chain hop behind a clock gate timed) | tile +6,368.2 / +5.96 ps, cluster +4,671.9 / +3.3 ps |
| throughput | one beam every 16 cycles | 16.0 cycles (bench, full-rate workload) | 16.0 cycles |
| tile cells | about 25,000 (limit 50,000) | 15,890 logic cells, 2,791 flops; 17,566 placed in the final tile | the same |
| top cells of its own | about 15,000 (limit 30,000) | 11,609 logic cells; 13,775 placed | 11,609; 13,820 placed |
| cells in all | about 415,000 | 265,849 logic cells; 294,847 in the flat design (flat timing's count; 16 x 17,566 + 13,775 placed) | 265,849; 294,892 |
| outline | tile at most 4,125 um2, cluster at most 76,800 um2 | tile 4,124.9 um2 (90.936 x 45.36 um), cluster 76,788 um2 (194.928 x 393.930 um) | the same |
| tile utilization | 62% | 61% placed with scan; 65.0% in the final tile with its clock tree and hold buffers | the same |
| scan | full scan, 4 chains a tile, 9 at the top | shift simulation through every chain of both final netlists passes | passes |
| channels between tiles | at most 8 um | 2.064 um | 2.064 um |
| SLVT share | at most 35% at each level | tile 0.93%, top 1.47% | tile 0.93%, top 1.51% |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile M2 to M6, top M2 to M7, M8 and M9 the mesh with the supply pins | the same |
| static IR drop | 3% per rail, shared as tile 0.8% and top 2.2% | tile 0.16%; top 0.78% on the planned bumps | tile 0.16%, top 0.77% |
| ring skew, stop register to tile port register | at most 30 ps | 12.4 ps at SS, 13.3 ps at TT, 15.0 ps at FF | 17.8 / 15.8 / 18.6 ps at SS / TT / FF |
| power | none set | 39.61 mW on the workload at TT, 31.59 mW of it in the tiles | 39.67 mW, 31.59 mW in the tiles |
| layout rules | no violation | 0 router and 0 DRC markers at both levels | the same |
| sign-off | SIGNOFF PASS at both levels in one run | PASS at both levels, and every own check | the same |

Release 1.1's own targets (clock trees, hold buffers and power), each
from release-11 at 2e081e3, beside release-4 (ef9f1a8), release-9
(8a4771d) and release-10 (0384295). The top register tree is measured at
each register's active edge: the rising edge at a flop, the falling edge
less half the period at a lockup latch, which is what sign-off's figure
takes (runs/skew-dev-1.rst). The own clock tree check measured rising
edges only up to release 1.2.

| figure | release-4 | target | release-9 | release-10 | release-11 | met by release-11 |
|---|---|---|---|---|---|---|
| top register tree at SS | 421.5 ps insertion, 118.8 ps skew (sign-off) | skew at most 60 ps, insertion reported | sign-off 510.0 ps mean arrival, 78.4 ps skew; own check (rising edges) 40.3 ps | sign-off 516.9 ps, 33.7 ps | sign-off 522.2 ps mean arrival, 40.8 ps skew; own check the same, and 29.7 / 26.9 ps at TT / FF | yes |
| ring skew, SS / TT / FF | 23.6 / 25.5 / 28.2 ps | at most 25 ps at every corner | 14.4 / 14.5 / 16.9 ps | 17.8 / 15.8 / 18.6 ps | 12.4 / 13.3 / 15.0 ps | yes |
| hold buffers in the top, all stages | about 2,400 | at most 1,200 | 655 | 626 | 625 (488 at the tree, 137 at global route, 0 in the ECO); 429 on scan paths | yes |
| hold buffers in a tile, all stages | about 1,330 | at most 665, scan share stated | 420 | 420 | 420 (407 at the tree, 13 at global route); 89 end at scan inputs in the final netlist | yes |
| power on the workload at TT | 41.6 mW | at most 39.5 mW, broken down | 39.62 mW | 39.67 mW | 39.61 mW (sign-off 39.6087 mW; breakdown below) | no: 0.11 mW above, and below the 39.63 mW listed since release 1.1 |
| setup at SS, hold at FF | tile +10.7 / +4.8 ps, cluster +6.7 / +3.9 ps | positive, no level more than 5 ps below its setup | tile +13.25 / +5.96 ps, cluster +5.5 / +3.66 ps | tile +13.25 / +5.96 ps, cluster +7.9 / +3.3 ps | tile +13.25 / +5.96 ps, cluster +12.1 / +3.7 ps | yes |
| two tree stages from one database | differ in four cells | equal | repairs-dev-1 and release-9 wrote byte-identical stages | dev17 and release-10 wrote byte-identical stages | repeat-2 (2e081e3, from release-11's placed cluster) and release-11 wrote byte-identical 5_1_tree.odb, 5_2_global.odb, 5_2_route.odb, 6_final.odb and 6_eco.odb of the cluster | yes |
| release run time | 2 h 38 min (beside another run) | shorter | 2 hours 6 minutes | 1 hour 46 minutes | 2 hours 2 minutes (7,303 s), alone on the machine | yes, against release-4 |

Power on the workload at TT by group of cells (`make power-breakdown`, on
sign-off's activity and parasitics, release-11 at 2e081e3, beside
release-10 at 0384295; the tile is the same in both):

| group | tile, release-10 and release-11 | top, release-10 | top, release-11 |
|---|---|---|---|
| clock network | 0.699 mW (540 cells) | 2.173 mW (338) | 2.118 mW (302) |
| registers | 0.460 mW (2,791) | 3.170 mW (2,847) | 3.169 mW (2,847) |
| logic | 0.803 mW (13,815) | 2.595 mW (10,009) | 2.594 mW (10,001) |
| hold buffers | 0.012 mW (420) | 0.135 mW (626) | 0.134 mW (625) |
| total | 1.974 mW | 8.073 mW beside the tiles | 8.015 mW beside the tiles |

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
12 minutes 7 seconds on a clean clone of 2e081e3 with an empty HOME,
beside the first start of the cluster run repeat-2 (runs/release-11.rst).

## Release

    make -j2 signoff SIGNOFF_RECORD=--record

rebuilds both levels from a clean checkout: the tile to GDS with its ECO
and its routed views, the tile's whole `signoff run`, the cluster to GDS on
those views beside it, then the cluster's whole `signoff run` and last the
project's own checks on the netlists and parasitics that sign-off wrote
(`make own-checks OWN_FROM=signoff`). `SIGNOFF_RECORD=--record` has both
sign-offs write their figures to `runs/signoff.csv` in place of comparing
them, for a run whose figures move. Pin the thread counts; releases 1.1
to 1.4 were run with `THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14`.

The repository keeps no tags, so a release is named by its commit and
its run. Release 1.4 is commit 2e081e3: release-11 (runs/release-11.rst)
ran the command above with those thread counts from a clean clone of it
with an empty build, alone on the machine, in 2 hours 2 minutes (7,303 s):
the tile 30 minutes to its final views, the cluster 35 minutes more to its
views after the ECO, its sign-off 36 minutes and the own checks 22. The
commits after 2e081e3 change only documents, run records,
`runs/signoff.csv` and `signoff/pending`. Its tile signs off with
release-10's figures to the last digit. Release 1.4 has no ECO script or
patch of its own: the change is in the tree stage, and release-11 built
the layout anew.

Release 1.3 is commit 0384295: release-10 (runs/release-10.rst) ran the
command above in the same way in 1 hour 46 minutes (6,373 s), beside the
cluster run dev17 for 34 minutes and CI for 11. Its cluster from the tree
stage on is byte for byte that of dev17 (runs/skew-dev-1.rst), the
development run of 0384295 from release-9's placed cluster. It has no ECO
script or patch of its own.

Release 1.2 is commit 8a4771d: release-9 (runs/release-9.rst) ran
the command above in the same way. It took 2 hours 6 minutes (7,590 s), its first 15 minutes beside CI:
the tile 38 minutes to its final views (detailed route 30 minutes on 14
threads), the cluster 39 minutes more to its views after the ECO, its
sign-off 32 minutes and the own checks 18. The commits after 8a4771d change only documents,
run records, `runs/signoff.csv` and `signoff/pending`. Its tile is byte for
byte release-8's, and its cluster from the tree stage on is byte for
byte that of repairs-dev-1 (runs/repairs-dev-1.rst), the development run of
the same RTL, constraints and flow at 630c59f. Release 1.2 has no ECO
script or patch of its own: the repairs went into the RTL and the SDCs, and
release-9 built the layout anew.

Release 1.1 is commit 5e60db5: release-8 (runs/release-8.rst) ran the
command above in the same way in 1 hour 57 minutes (7,037 s), its first
37 minutes beside the end of release-7. Release-7 at df5e666
(runs/release-7.rst), the run before it, built the same tile and the same
cluster up to the ECO's reroute; its ECO left tiles 1 and 15 at 32.4 ps by
flat timing, which 5e60db5 mends (runs/cluster-eco-ring-1.rst).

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
It ran on release-11's build (2e081e3) after that run, in 5 minutes, and
both read-backs pass (runs/release-11.rst): the cluster's LEF and GDS agree
on 210 pins and 402 shapes, and its ports hold +5.8 ps at FF in both modes
(+7.4 ps in release-10). Its scan shift SDCs hold `scan_en` on the scan
flops' SE pins. It left the tile's views as `make signoff` wrote them
(their files kept their times).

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
failing test, and is recorded with it. Three changes came since. The beam
port closes from reset stage 1 instead of the pin (commit 7472005, design
review case RD-1), because the pin's path to `beam_valid` across the die
failed setup by 31.9 ps in cluster-signoff-2. For release 1.2 the sequencer
stalls on the exact count of committed edges in RUN (c6edf9c), because a
stop after a frame whose last samples arrived slowly never drained (bench
test `slow_tail`), and `cfg_rdata` loads only while `cfg_rst_n` is high
(542c7ec), because a configuration reset during a read cleared it (bench
test `cfg_reset_rdata`). Coverage is part of CI from the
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

`signoff/pending` holds one row, a release 1.1 target: the power target (`rxbf_cluster_power`).

- Power. Release 1.1's target of 39.5 mW on the workload at TT is missed:
  39.61 mW in release-11 at 2e081e3 (sign-off 39.6087 mW), from 41.6 mW in
  release-4 at ef9f1a8, and below the 39.63 mW listed in release-8 at
  5e60db5 and release-9's 39.62 mW. Release 1.4 won back the clock cells
  that release 1.3's skew repair had added: the groups below a quarter or a
  tap share their delay steps, and the last register trunk step is picked
  so that the tree stage puts no delay step in front of a tile, which took the top's clock
  network from 2.173 mW in 338 cells (release-10) to 2.118 mW in 302
  (runs/power-dev-1.rst). Two changes recovered most of the power since
  release-4: the scripted top clock tree (the top's clock network from
  3.51 mW in release-4 to 2.12 mW in release-11) and hold repair at its
  cause (hold buffers from about 23,700 in the cluster, 16 x 1,330 +
  2,400, to 7,345 in release-11: 0.20 mW in its tiles and 0.13 mW in its
  top). The tiles take 31.59 mW of the total, 0.699 mW each in their clock
  network and 0.460 mW in their registers, so the 0.11 mW still missing
  belongs in the tile, for example a clock tree with smaller leaf buffers
  or clock gates on the ring port's registers. None was made.
- The own clock tree check's active-edge measure has no test of its own:
  the check sets no bound on the top's skew, so no bad input makes it fail.
  The check of 9834d73, run on the sign-off outputs of release-9
  (8a4771d), gives sign-off's figures (78.4 ps skew, 510.0 ps mean arrival
  at SS; runs/skew-dev-1.rst).
- The bench's `cfg_reset_rdata` test fails on the register port without
  its `cfg_rst_n` term at one point of its sweep only, at a `cfg_clk`
  period of 10 ns; its sweep at 2.9 ns passes on that fault too. A small
  change of the clock phases could lose it, and a sweep over more phases
  would make it sturdier.
- Runs that hold two tests (`test=stop_restart+slow_tail` and
  `test=reset_cfg+cfg_reset_rdata`, since the bench may have twelve runs
  at most) start the second test from the first one's end state in
  gate-level simulation, so its random and all-ones starts reach only the
  first test of each pair.
- The tile's tree stage picks the flavour of its `ring_inject` delay
  buffer on estimates that `replace_cell` has dropped (see
  runs/cluster-tree-pairs-1.rst). The cluster's picks estimate the swapped
  nets again, and the tile's was left as release-6 (302d0ea) built it, so
  that the tile repeats.
- The ECO's ring trim lets a tap's registers end some ps from the taps'
  target when its stops take faster flavours for their tiles: from -15.6
  to +4.3 ps in release-11 at 2e081e3, -13.8 to +6.3 ps in release-10 at
  0384295 (runs/cluster-eco-ring-1.rst).
- After routing only the taps are trimmed, not the groups under them, so
  groups drift apart by up to about 20 ps in detailed routing (release-9
  at 8a4771d against release-8 at 5e60db5)
  (runs/skew-dev-1.rst).
- The tile's final utilization is 65.0% in release-11 at 2e081e3: the specification's
  62% is met at placement (61%), and the clock tree and hold buffers add the
  rest.
- The tile is about 64% of its cell estimate (runs/tile-synth-1.rst), so the
  cluster holds about 295,000 cells rather than 415,000.
- The tree and route stages of the two levels still repeat their repair
  steps (`duplicates` lists `flow/cluster_route.tcl` against
  `flow/route.tcl`), some test helpers share their shape
  (`scripts/test_power_breakdown.py` with `test_flat_timing.py` and
  `test_handoff_readback.py`, `scripts/test_check_shift_timing.py` with
  `test_check_clock_tree.py`), `scripts/check_shift_timing.tcl` loads a
  level as `scripts/check_clock_tree.tcl` does, and the bench resets its state between the
  tests of a run in a long list of assignments that repeats its
  declarations.
