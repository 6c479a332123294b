tile-signoff-3: whole sign-off of the tile after its timing ECO, passed
=====================================================================

``signoff run signoff/rxbf_tile.toml -j 4 --record --out build/signoff/rxbf_tile``
on the tile's ECO layout (6_eco.odb, and the GDS streamed from its DEF), with
commit 12e9858's flow and configuration. It took 31 minutes while the
cluster's detailed route and a trial sign-off shared the machine. The last
line::

   SIGNOFF PASS rxbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The ECO
-------

Flat timing reads hold inside a tile 4 to 6 ps worse than the tile alone,
and tile-signoff-2 left 2.3 ps at FF. The ECO stage (flow/eco_timing.tcl)
read the routed layout with its extracted parasitics and swapped cells to a
slower threshold flavour on the paths with less than 8 ps of hold, choosing
on each path the cell with the most setup slack and keeping at least 25 ps
of it. Every flavour has the same layout but the implant, so no wire moved.
From ``logs/6_eco.log``::

   before                   setup WNS at SS    13.0 ps, hold WNS at FF     2.3 ps
   hold round 1: 346 ends, 335 swaps setup WNS at SS    13.0 ps, hold WNS at FF     6.9 ps
   hold round 2: 29 ends, 19 swaps setup WNS at SS    13.0 ps, hold WNS at FF     6.9 ps
   hold round 3: 9 ends, 0 swaps setup WNS at SS    13.0 ps, hold WNS at FF     6.9 ps
   threshold swaps: 354

The nine ends left under 8 ps have no cell on their path that can give a
slower flavour within the setup guard.

=====================  ===============  ===============
figure                 tile-signoff-2   tile-signoff-3
=====================  ===============  ===============
setup WNS at SS        +15.0 ps         +14.1 ps
hold WNS at FF         +2.3 ps          +5.4 ps
hold WNS at TT         +9.2 ps          +13.0 ps
power (workload, TT)   1.998 mW         1.997 mW
leakage                17.3 uW          16.4 uW
=====================  ===============  ===============

Sign-off reads hold 1.5 ps below the flow's 6.9 ps. Cells, area (2,692.5
um2, 67.28%), wires, IR drop (0.17%), clock figures (port registers within
28.9 ps of the mean) and DRC (0) are as in tile-signoff-2. The new figures
were recorded in runs/signoff.csv.

The tile's hand-off views were written again from the ECO layout. The
abstract is unchanged; the Liberty arcs moved by less than a picosecond
except for a few setup and hold constraints of the ring inputs (up to 2 ps).
