# Ocala-RXBF

Ocala-RXBF is the receive beamforming cluster of a handheld ultrasound SoC,
built on ASAP7 at 900 MHz. Sixteen DSP tiles, each a hardened partition
(`rxbf_tile`), sit in two columns on either side of a spine that carries a
17-stop, 80-bit ring. The front end delivers 64 channels of Q1.15 complex
samples, each tile applies fine steering and apodization to its four
channels, and the top level (`rxbf_cluster`) sums the tiles' partials into
four beams per frame, one beam every 16 cycles at full rate.

![cluster after placement](runs/cluster-place-1.png)

The design is not signed off. Both levels are placed with full scan at the
full size and clock. Clock trees, routing, GDS and the sign-off runs after
placement are the next work.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | 1.111 ns | tile WNS +69.9 ps, top +13.3 ps, placed with scan, ideal clocks | place-scan-1 5fe81e2 |
| throughput | one beam every 16 cycles | 16.0 cycles (bench, full-rate workload) | bench at c9b28d6 |
| tile cells | about 25,000 (limit 50,000) | 15,890 logic cells, 2,791 flops, with `MULTIPLIERS` 4 | tile-synth-1 5ef27d9 |
| top cells of its own | about 15,000 (limit 30,000) | 12,521 after synthesis | cluster-place-1 c9b28d6 |
| tile utilization | 62% | 61.3% placed with scan | place-scan-1 5fe81e2 |
| scan | full scan, 4 chains a tile, 9 at the top | stitched; shift simulation passes every chain at both levels | place-scan-1 5fe81e2 |
| channels between tiles | at most 8 um | 2.064 um | cluster-place-1 c9b28d6 |
| SLVT share | at most 35% at each level | tile 0.7%, top 1.2% (placement before scan) | tile-place-1, cluster-place-1 |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | set in the flow, not routed yet | |
| static IR drop | 3% per rail (tile 0.8%, top 2.2%) | not run | |
| sign-off | SIGNOFF PASS at both levels in one run | not run; lock, design, bench, mutants and goals pass in CI | |

The tile came out well below its cell estimate at both multiplier counts.
`MULTIPLIERS` is 4, the value nearest 25,000 cells (runs/tile-synth-1.rst).

## Test

    make check

This is what CI runs (`.ci/run`). It checks the reference model and its
cases, runs `signoff run --only lock,design,bench,mutants` at both levels
(the cluster with its throughput goal), builds the tile and the cluster
through placement with scan, runs `signoff run --early` on the placed tile and
on the cluster's synthesised netlist, simulates a shift through every chain
of the placed tile, and holds both placed levels to the floorplan and scan
targets with `scripts/check_floorplan.py`. The shift simulation and the
floorplan check are each shown failing on a broken input. CI took 14 to 17
minutes on 15 cores.

Other targets:

| command | result |
|---|---|
| `make tile-place`, `make cluster-place` | each level through placement with scan, a database per stage under `build/` |
| `make tile-scan-sim`, `make cluster-scan-sim` | shift simulation through every chain of a placed level (the cluster's takes about 25 minutes) |
| `make tile-views` | the tile's LEF abstract and Liberty views per corner |
| `make cases` | regenerates `tests/cases/` from the reference model |

## Tools

The project needs the installed `signoff` command (the sign-off, configured
in `signoff/`), Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
Python 3 and the ASAP7 platform of the OpenROAD flow scripts
(`$FLOW_HOME/platforms/asap7`), all used where they are installed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected beams |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis, floorplan, grid and placement stages |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each |

## Open

- Clock trees, hold repair, routing, GDS, the hand-off views from the routed
  tile and every sign-off check after placement have not been run to the
  end, so no level has a whole `signoff run` yet. The back-end stages reached
  global routing in development runs (runs/backend-dev-1.rst). `make signoff`,
  the release command, chains the back end, both whole sign-off runs and the
  own checks (`scripts/checks.mk`), but has not run. Its figures that are not
  met yet stand in `signoff/pending`.
- The tile and cluster back-end scripts still repeat each other in places
  (routing, fill and clock-tree reporting), and should share one script each.
- One mutant of the cluster's draw survives with the bar met: the hold path of
  the register port's held write data (`rtl/cluster_reg_core.sv`). The held
  value is reloaded on the edge before every access that reads it, so no
  input sequence can expose the mutant. In the tile's draw a lost reset on the
  stage-2 start register is proved equivalent when the machine is quiet and
  can time out under load.
- The tile is about 64% of its cell estimate (runs/tile-synth-1.rst), so the
  cluster holds about 280,000 placed cells rather than 415,000.
