tile-signoff-2: whole sign-off of the tile, passed
=================================================

``signoff run signoff/rxbf_tile.toml -j 6 --record --out build/signoff/rxbf_tile``
on the layout of tile-route-1 (6_final.odb and 6_final.gds) and the
synthesised netlist of place-scan-1, with commit 88d354c's configuration
and RTL. It took 19 minutes, with the cluster's back end running beside it
on 8 threads. The last line::

   SIGNOFF PASS rxbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Changes since tile-signoff-1
----------------------------

* ``gatesim``: the assertions wait until the reset pipeline's output has
  been low once (commit f8e6da4). All 24 runs now pass from three random
  starts and from all ones, on the synthesised and the final netlist.
* ``goals``: the utilization goal holds the final layout between 60% and
  70%; the specification's 62% is held on the placed tile by
  scripts/check_floorplan.py (61.3%, bounds 60 to 64).
* ``record``: this run wrote its 17 figures to runs/signoff.csv.

The layout is unchanged, so every other figure equals tile-signoff-1's.

Figures
-------

==============================  ==========================================
figure                          value
==============================  ==========================================
cells, area, utilization        18,689, 2,692.5 um2, 67.28% of the core
setup WNS, func                 +15.0 ps at SS (scan_shift +6,404 ps)
hold WNS                        +2.3 ps at FF, both modes
clock                           mean arrival 214.0 ps at SS, spread 45.7 ps
port registers                  within 28.9 ps of the mean (55.6 ps allowed)
clock slew                      18.5 ps at TT (60 ps allowed)
power, workload at TT           2.00 mW (clock 0.73 mW, leakage 0.017 mW)
static IR drop                  VDD 0.17% (1.2 mV), VSS 0.13% (0.8% allowed)
drc                             0 violations beside the kit's stock markers
coverage                        lines 141 of 141, branches 74 of 74
mutants                         100% (control 100%)
==============================  ==========================================

Own checks on the same layout (``make own-checks-tile``):

* SLVT share: 1.04% of 18,689 cells (at most 35%).
* Clock tree: insertion delay 214.0 ps at SS, 155.0 ps at TT and 122.6 ps at
  FF, with a skew of 38.7 to 45.7 ps.
* Floorplan on the placed tile: 61.3% utilization, pins, chains; PASS.
* Scan shift through the four chains of the final netlist: 826 cycles,
  0 mismatches; PASS.

Layout picture: tile-route-1.png.
