# Ocala-RXBF

Ocala-RXBF is the receive beamforming cluster of a handheld ultrasound SoC,
built on ASAP7 at 900 MHz. Sixteen DSP tiles, each a hardened partition
(`rxbf_tile`), sit in two columns on either side of a spine that carries a
17-stop, 80-bit ring. The front end delivers 64 channels of Q1.15 complex
samples, each tile applies fine steering and apodization to its four
channels, and the top level (`rxbf_cluster`) sums the tiles' partials into
four beams per frame, one beam every 16 cycles at full rate.

![cluster after routing](runs/cluster-route-2.png)

The design is not signed off yet. Both levels are routed to GDS at full size
and clock, and each has had a whole `signoff run`: the tile passes
(SIGNOFF PASS, tile-signoff-3), and the cluster passes every check but
`electrical`, where scan enable pins of two stops exceed the 320 ps slew
limit by up to 7.7 ps at SS and 24.7 ps at FF (cluster-signoff-1). The project's own checks
pass at both levels except the ring clock: tile pins and stop registers are
up to 48 ps apart, and flat timing reads up to 88.5 ps of skew on the ring
paths, against 30 ps. Every miss stands in `signoff/pending` with its
figure.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty, 8 ps hold | 1.111 ns | tile setup +14.1 ps, hold +5.4 ps; cluster setup +13.9 ps, hold +3.8 ps (sign-off, extracted, both modes, SS to FF) | tile-signoff-3 12e9858, cluster-signoff-1 f783b2d |
| throughput | one beam every 16 cycles | 16.0 cycles (bench, full-rate workload) | both sign-off runs |
| tile cells | about 25,000 (limit 50,000) | 15,890 logic cells, 2,791 flops; 18,689 placed in the final tile | tile-synth-1, tile-signoff-3 |
| top cells of its own | about 15,000 (limit 30,000) | 11,589 logic cells; 16,205 placed in the final top | cluster-signoff-1 |
| cells in all | about 415,000 | 265,829 logic cells; about 315,000 placed (16 x 18,689 + 16,205) | cluster-signoff-1 |
| tile utilization | 62% | 61.3% placed with scan; 67.3% in the final tile with its clock tree and hold buffers | place-scan-1, tile-signoff-3 |
| scan | full scan, 4 chains a tile, 9 at the top | shift simulation of both final netlists passes every chain | own checks, runs/cluster-signoff-1.rst |
| channels between tiles | at most 8 um | 2.064 um | floorplan check, cluster-signoff-1 layout |
| SLVT share | at most 35% at each level | tile 1.04%, top 1.34% | own checks on the final netlists |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile M2 to M6, top M2 to M7, M8 and M9 the mesh | tile-route-1, cluster-route-2 |
| static IR drop | 3% per rail, shared as tile 0.8% and top 2.2% | tile 0.17%; top 1.15% (VDD) and 1.02% (VSS) on the planned bumps | tile-signoff-3, cluster-signoff-1 |
| ring skew, stop register to tile port register | at most 30 ps | up to 88.5 ps at SS (flat timing): not met | own check, cluster-signoff-1 layout |
| power | none set | 40.9 mW on the workload at TT, 32.0 mW of it in the tiles | cluster-signoff-1 |
| sign-off | SIGNOFF PASS at both levels in one run | tile PASS; cluster FAIL on scan enable slews alone | tile-signoff-3, cluster-signoff-1 |

## Test

    make check

This is what CI runs (`.ci/run`). It checks the reference model and its
cases, runs `signoff run --only lock,design,bench,mutants` on the tile and
`--only lock,design,bench,coverage,mutants` on the cluster (whose
bench covers the tile's RTL too), builds the tile and the cluster through
placement with scan, runs `signoff run --early` on the placed tile and on the
cluster's synthesised netlist, simulates a shift through every chain of the
placed tile, runs the four-state simulation, and holds both placed levels to
the floorplan and scan targets with `scripts/check_floorplan.py`. The shift
simulation, the four-state simulation and the floorplan check are each shown
failing on a broken input. CI took 12 minutes 39 seconds on a clean clone of
ec6501a with an empty HOME.

## Release

    make signoff

rebuilds both levels from a clean checkout: the tile to GDS with its timing
ECO and its routed views, the tile's whole `signoff run`, then the cluster to
GDS on those views and its whole `signoff run`, and last the project's own
checks on the netlists and parasitics that sign-off wrote
(`make own-checks OWN_FROM=signoff`). From the stage runs it should take about
five hours on 15 cores, most of it the two detailed routes and the two
DRC runs. It has not yet run in one piece: the figures in the targets table
come from the stage runs named in each row. `make handoff` gathers the views
for chip integration in `build/handoff/`: both GDS, LEF abstracts with the
pin order, Liberty for SS, TT and FF, final netlists, SPEF and the SDC of
each mode. It was run on the layouts of tile-signoff-3 and
cluster-signoff-1.

Other targets:

| command | result |
|---|---|
| `make tile-place`, `make cluster-place` | each level through placement with scan, a database per stage under `build/` |
| `make tile-gds`, `make cluster-gds` | each level to GDS, through clock tree, global and detailed route, fill and the timing ECO |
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
failing test, and is recorded with it. Coverage is part of CI from the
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

- The cluster's scan enable slews (`signoff/pending`). cluster-route-3
  split every scan enable net into groups of 24 flops before global routing
  and cleared them, but its sign-off (cluster-signoff-2) missed setup by
  31.9 ps on `rst_n` to `beam_valid`, the clock slew limit at a beam output
  register (83 ps against 60) and the slew limit at two buffers in the
  spine. The committed flow is the one of cluster-route-2, whose layout
  fails the scan enable slews alone.
- The ring clock (`signoff/pending`). The stops' registers spread over up to
  50 ps and each tile is balanced to the middle of its view's clock path, so
  the tile port registers and the stop registers on a ring path are up to
  88.5 ps apart at SS. This needs a register tree of the stops with less
  spread and a balance against the tile's port registers.
- The release command `make signoff` has not run in one piece. The figures
  come from stage runs, and the cluster's placement and clock tree were built
  on the tile's views from before the tile's timing ECO, which changed them
  by at most 2 ps (runs/tile-signoff-3.rst). A clean run rebuilds the cluster
  on the final views.
- The timing ECO reads the SDC before the parasitics, so its port budgets
  count from a mean clock arrival taken without them. On cluster-route-2 it
  read hold at the inputs as -13.4 ps, against -0.2 ps with the order
  corrected, and on cluster-route-3 it read a setup path from `rst_n` as
  +0.1 ps where sign-off found -31.9 ps (runs/cluster-route-2.rst,
  runs/cluster-signoff-2.rst). The order is to change with the next change
  to the tile, whose signed-off layout came from the script as it stands.
- The cluster's Liberty views carry the SDC's input driving cell; the tile's
  do not (doc/integration.rst).
- The tile's final utilization is 67.3%: the specification's 62% is met at
  placement (61.3%), and the clock tree and hold buffers add the rest.
- The tile is about 64% of its cell estimate (runs/tile-synth-1.rst), so the
  cluster holds about 315,000 placed cells rather than 415,000.
- Every mutant drawn in this pass's sign-off runs was caught (100% at both
  levels). In an earlier draw one mutant of the cluster survived with the
  bar met: the hold path of the register port's held write data
  (`rtl/cluster_reg_core.sv`). The held value is reloaded on the edge before
  every access that reads it, so no input sequence can expose it. In the
  tile's draw a lost reset on the stage-2 start register is proved
  equivalent when the machine is quiet and can time out under load.
- The tile and cluster back ends still repeat each other in the fill, final
  report and tree reporting steps (`duplicates`).
