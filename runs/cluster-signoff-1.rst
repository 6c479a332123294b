cluster-signoff-1: first whole sign-off of the cluster
=====================================================

``signoff run signoff/rxbf_cluster.toml -j 8 --record --out build/signoff/rxbf_cluster``
on the layout of cluster-route-2 (6_eco.odb and its GDS with the tiles of
tile-signoff-3), with commit f783b2d's configuration. It took 55 minutes,
nearly all of it the DRC of 160 of the die's 800 windows. The last
line::

   SIGNOFF FAIL rxbf_cluster (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check but one passed, among them bench, coverage (lines and branches
100%), mutants (100%, control 100%), gatesim (24 runs), equivalence,
crossings (8 of 8), slack in both modes at all three corners, clocks, IR
drop, DRC, LVS and levels (the tile's whole run on the same GDS).

``electrical``::

   fail slew/func/SS: 12 pins over; worst u_stop_4/word[64]$_DFFE_PN_/SE 0.3277 ns (at most 0.32)
   fail slew/func/FF: 25 pins over; worst u_stop_4/word[64]$_DFFE_PN_/SE 0.3447 ns (at most 0.32)

The same pins fail in scan_shift mode. They are the scan enable pins of
stops 4 and 13, each on a net of some 75 flops behind a BUFx24. Global
routing had estimated 244 ps and 188 ps there, while extraction gives 345
and 323 ps. A threshold swap of the drivers was tried on the extracted
layout: the worst slew fell only from 344.7 to 341.9 ps, since the wire
sets it. Splitting the nets after routing needs new cells, and this
OpenROAD routes every net again when it reads a routed database, so the
split moved ahead of global routing (cluster-route-3).

Figures
-------

==============================  ==========================================
figure                          value
==============================  ==========================================
top cells, area                 16,205 placed, 2,260.2 um2 beside the tiles
cells at both levels            265,829 logic cells (16 tiles and the top)
setup WNS, func                 +13.9 ps at SS (scan_shift +4,634 ps)
hold WNS                        +3.8 ps at FF, +9.6 ps at TT
clock                           mean arrival 417.6 ps at SS, skew 103.7 ps
port registers                  within 43.4 ps of the mean (55.6 allowed)
clock slew                      51.6 ps at TT (60 allowed)
power, workload at TT           40.87 mW, of it 31.95 mW in the tiles
static IR drop                  VDD 1.15% (8.1 mV), VSS 1.02% (2.2% allowed)
wire                            182,605 um on M2 to M7, 167,861 vias
drc                             0 beside 110,303 stock markers
==============================  ==========================================

Own checks on the same layout
-----------------------------

``make own-checks`` pieces, on the ECO netlists and the flow's extraction:

* scan shift through the nine chains and the tiles' chains: 6,047 cycles,
  0 mismatches in 287 million cell states; PASS (24 minutes).
* SLVT 1.34% of the top's cells; four-state simulation; floorplan and
  channels (2.064 um); PASS.
* clock tree: register tree 417.0 ps at SS with 91.8 ps of skew, cfg_clk
  66.0 ps with 2.3 ps. FAIL: tile clock pins against their stops up to
  48.2 ps at SS (tiles 0, 1, 2, 4, 12, 13 and 15 over 30 ps). The stops'
  own registers spread over up to 50 ps (tile 1's stops 398.6 to 447.9 ps),
  so no single tile arrival meets both of its stops within 30 ps.
* flat timing of both final netlists with their parasitics: setup +9.5 ps
  (func SS), hold +3.8 ps (FF). FAIL: the ring skew between a tile's
  ``ring_inject`` register and the stop register that it steers reaches
  88.5 ps at SS and 64.2 ps at FF (30 ps allowed).

Both misses stand in signoff/pending. They call for a register tree of the
stops with less spread and for balancing each tile against its port
registers rather than the middle of its view's clock path.
