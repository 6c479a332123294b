# Ocala-RXBF

Ocala-RXBF is the receive beamforming cluster of a handheld ultrasound SoC,
built on ASAP7 at 900 MHz. Sixteen DSP tiles, each a hardened partition
(`rxbf_tile`), sit in two columns on either side of a spine that carries a
17-stop, 80-bit ring. The front end delivers 64 channels of Q1.15 complex
samples, each tile applies fine steering and apodization to its four
channels, and the top level (`rxbf_cluster`) sums the tiles' partials into
four beams per frame, one beam every 16 cycles at full rate.

![signed-off cluster, release-10 at 0384295](runs/release-10.png)

Release 1.3 is commit 0384295, built and signed off by release-10
(runs/release-10.rst): `make signoff` from a clean clone of that commit with
an empty build took the tile and the cluster to GDS, gave SIGNOFF PASS from
the installed `signoff` command at both levels, and then passed every one
of the project's own checks, the ring skew by flat timing included, in
1 hour 46 minutes (6,373 s). Release 1.3 changes only the top's register
clock tree: sign-off times the lockup latches at their falling edge, and
the tree now balances them on it, so sign-off's top clock skew fell from
78.4 to 33.7 ps; power rose by 0.04 mW (see Open). Release 1.2 is commit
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

Figures from release-10 at 0384295: sign-off's figures of the tile and the
cluster, and the own checks on sign-off's outputs, all in that run, beside
release-9's (release 1.2, 8a4771d).

| target | specification | release-10 (release 1.3) | release-9 (release 1.2) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty, 8 ps hold | 1.111 ns | tile setup +13.25 ps, hold +5.96 ps; cluster setup +7.9 ps, hold +3.3 ps (sign-off, extracted, functional mode, SS to FF) | tile +13.25 / +5.96 ps, cluster +5.5 / +3.66 ps |
| scan shift at 100 MHz, same corners and margins | 10 ns | tile setup +6,368.2 ps, hold +5.96 ps; cluster setup +4,671.9 ps, hold +3.3 ps (sign-off, scan shift mode, with every chain hop behind a clock gate timed) | tile +6,368.2 / +5.96 ps, cluster +4,615.7 / +3.66 ps |
| throughput | one beam every 16 cycles | 16.0 cycles (bench, full-rate workload) | 16.0 cycles |
| tile cells | about 25,000 (limit 50,000) | 15,890 logic cells, 2,791 flops; 17,566 placed in the final tile | the same |
| top cells of its own | about 15,000 (limit 30,000) | 11,609 logic cells; 13,820 placed | 11,609; 13,813 placed |
| cells in all | about 415,000 | 265,849 logic cells; 294,892 in the flat design (flat timing's count; 16 x 17,566 + 13,820 placed) | 265,849; 294,885 |
| outline | tile at most 4,125 um2, cluster at most 76,800 um2 | tile 4,124.9 um2 (90.936 x 45.36 um), cluster 76,788 um2 (194.928 x 393.930 um) | the same |
| tile utilization | 62% | 61% placed with scan; 65.0% in the final tile with its clock tree and hold buffers | the same |
| scan | full scan, 4 chains a tile, 9 at the top | shift simulation through every chain of both final netlists passes | passes |
| channels between tiles | at most 8 um | 2.064 um | 2.064 um |
| SLVT share | at most 35% at each level | tile 0.93%, top 1.51% | tile 0.93%, top 1.35% |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile M2 to M6, top M2 to M7, M8 and M9 the mesh with the supply pins | the same |
| static IR drop | 3% per rail, shared as tile 0.8% and top 2.2% | tile 0.16%; top 0.77% on the planned bumps | tile 0.16%, top 0.79% |
| ring skew, stop register to tile port register | at most 30 ps | 17.8 ps at SS, 15.8 ps at TT, 18.6 ps at FF | 14.4 / 14.5 / 16.9 ps at SS / TT / FF |
| power | none set | 39.67 mW on the workload at TT, 31.59 mW of it in the tiles | 39.62 mW, 31.59 mW in the tiles |
| layout rules | no violation | 0 router and 0 DRC markers at both levels | the same |
| sign-off | SIGNOFF PASS at both levels in one run | PASS at both levels, and every own check | the same |

Release 1.1's own targets (clock trees, hold buffers and power), each
from release-10 at 0384295, beside release-4 (ef9f1a8), release-8
(5e60db5) and release-9 (8a4771d). The top register tree is measured at
each register's active edge: the rising edge at a flop, the falling edge
less half the period at a lockup latch, which is what sign-off's figure
takes (runs/skew-dev-1.rst). The own clock tree check measured rising
edges only up to release 1.2.

| figure | release-4 | target | release-8 | release-9 | release-10 | met by release-10 |
|---|---|---|---|---|---|---|
| top register tree at SS | 421.5 ps insertion, 118.8 ps skew (sign-off) | skew at most 60 ps, insertion reported | sign-off 508.3 ps mean arrival, 71.6 ps skew; own check (rising edges) 29.8 ps | sign-off 510.0 ps, 78.4 ps; own check (rising edges) 40.3 ps | sign-off 516.9 ps mean arrival, 33.7 ps skew; own check the same, and 29.6 / 31.0 ps at TT / FF | yes |
| ring skew, SS / TT / FF | 23.6 / 25.5 / 28.2 ps | at most 25 ps at every corner | 19.7 / 16.1 / 17.7 ps | 14.4 / 14.5 / 16.9 ps | 17.8 / 15.8 / 18.6 ps | yes |
| hold buffers in the top, all stages | about 2,400 | at most 1,200 | 590 | 655 | 626 (498 at the tree, 128 at global route, 0 in the ECO); 426 on scan paths | yes |
| hold buffers in a tile, all stages | about 1,330 | at most 665, scan share stated | 420 | 420 | 420 (407 at the tree, 13 at global route); 89 end at scan inputs in the final netlist | yes |
| power on the workload at TT | 41.6 mW | at most 39.5 mW, broken down | 39.63 mW | 39.62 mW | 39.67 mW (breakdown below) | no, and 0.04 mW above release 1.2 |
| setup at SS, hold at FF | tile +10.7 / +4.8 ps, cluster +6.7 / +3.9 ps | positive, no level more than 5 ps below its setup | tile +13.25 / +5.96 ps, cluster +16.8 / +5.5 ps | tile +13.25 / +5.96 ps, cluster +5.5 / +3.66 ps | tile +13.25 / +5.96 ps, cluster +7.9 / +3.3 ps | yes |
| two tree stages from one database | differ in four cells | equal | release-7 and release-8 wrote byte-identical tree stages | repairs-dev-1 and release-9 wrote byte-identical stages | dev17 (0384295, from release-9's placed cluster) and release-10 wrote byte-identical 5_1_tree.odb, 5_2_global.odb, 6_final.odb and 6_eco.odb of the cluster; the tile's 6_eco.odb is release-9's | yes |
| release run time | 2 h 38 min (beside another run) | shorter | 1 hour 57 minutes | 2 hours 6 minutes | 1 hour 46 minutes (6,373 s), beside a cluster run for 34 minutes and CI for 11 | yes, against release-4 |

Power on the workload at TT by group of cells (`make power-breakdown`, on
sign-off's activity and parasitics, release-10 at 0384295, beside release-9
at 8a4771d; the tile is the same in both):

| group | tile, release-9 and release-10 | top, release-9 | top, release-10 |
|---|---|---|---|
| clock network | 0.699 mW (540 cells) | 2.123 mW (310) | 2.173 mW (338) |
| registers | 0.460 mW (2,791) | 3.172 mW (2,847) | 3.170 mW (2,847) |
| logic | 0.803 mW (13,815) | 2.594 mW (10,001) | 2.595 mW (10,009) |
| hold buffers | 0.012 mW (420) | 0.139 mW (655) | 0.135 mW (626) |
| total | 1.974 mW | 8.028 mW beside the tiles | 8.073 mW beside the tiles |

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
10 minutes 45 seconds on a clean clone of f31bc58 with an empty HOME,
beside the release run of release 1.3.

## Release

    make -j2 signoff SIGNOFF_RECORD=--record

rebuilds both levels from a clean checkout: the tile to GDS with its ECO
and its routed views, the tile's whole `signoff run`, the cluster to GDS on
those views beside it, then the cluster's whole `signoff run` and last the
project's own checks on the netlists and parasitics that sign-off wrote
(`make own-checks OWN_FROM=signoff`). `SIGNOFF_RECORD=--record` has both
sign-offs write their figures to `runs/signoff.csv` in place of comparing
them, for a run whose figures move. Pin the thread counts; releases 1.1
to 1.3 were run with `THREADS=6 CLUSTER_THREADS=8 SIGNOFF_JOBS=6 TILE_ROUTE_THREADS=14`.

The repository keeps no tags, so a release is named by its commit and
its run. Release 1.3 is commit 0384295: release-10 (runs/release-10.rst)
ran the command above with those thread counts from a clean clone of it
with an empty build, in 1 hour 46 minutes (6,373 s), beside the cluster
run dev17 for 34 minutes and CI for 11: the tile 31 minutes to its final
views, the cluster 33 minutes more to its views after the ECO, its sign-off
26 minutes and the own checks 16. The commits after 0384295 change only
documents, run records, `runs/signoff.csv` and `signoff/pending`. Its tile
is byte for byte release-9's, and its cluster from the tree stage on is
byte for byte that of dev17 (runs/skew-dev-1.rst), the development run of
0384295 from release-9's placed cluster. Release 1.3 has no ECO script or
patch of its own: the change is in the tree stage, and release-10 built the
layout anew.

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
It ran on release-10's build (0384295) after that run, in 4 minutes, and
both read-backs pass (runs/release-10.rst): the cluster's LEF and GDS agree
on 210 pins and 402 shapes, and its ports hold +7.4 ps at FF in both modes
(+13.0 ps in release-9). Its scan shift SDCs hold `scan_en` on the scan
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
  39.67 mW in release-10 at 0384295, from 41.6 mW in release-4 at ef9f1a8.
  Release 1.3 made it 0.04 mW worse than release 1.2 (39.62 mW in
  release-9 at 8a4771d) and than the 39.63 mW listed in release-8 at
  5e60db5: the lockup latches' own leaves, which brought the top clock
  skew to 33.7 ps, cost 39 uW, and the BUFx4 register trunk steps of
  0384295, meant to win it back, saved 14 uW but left twelve tiles early,
  whose delay buffers cost more (runs/release-10.rst). dev16 at 7f179a6,
  without that change, read 39.66 mW. Two changes recovered most of the
  power since release-4: the scripted top clock tree (the top's clock
  network from 3.51 mW in release-4 to 2.17 mW in release-10 at 0384295) and hold repair at its cause (hold buffers
  from about 23,700 in the cluster, 16 x 1,330 + 2,400, to 7,346 in
  release-10 at 0384295: 0.20 mW in its tiles and 0.14 mW in its top). The tiles take
  31.59 mW of the total, 0.699 mW each in their clock network and
  0.460 mW in their registers, so a third attempt belongs in the tile, for
  example a clock tree with smaller leaf buffers or clock gates on the ring
  port's registers. None was made.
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
  target when its stops take faster flavours for their tiles: from -13.8
  to +6.3 ps in release-10 at 0384295, up to 7.5 ps in release-9 at
  8a4771d (runs/cluster-eco-ring-1.rst).
- After routing only the taps are trimmed, not the groups under them, so
  groups drift apart by up to about 20 ps in detailed routing (release-9
  at 8a4771d against release-8 at 5e60db5)
  (runs/skew-dev-1.rst).
- The tile's final utilization is 65.0% in release-10 at 0384295: the specification's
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
