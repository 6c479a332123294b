cluster-signoff-4: cluster-route-4 after the port register trim, judged while the tile's run was open
=====================================================================================================

``make -j2 signoff`` at commit ca39920 ran the tile's ECO again (same
swaps), the tile's sign-off (tile-signoff-6: SIGNOFF PASS, the figures of
tile-signoff-5), and beside it the cluster's second ECO with the port
register trim, its GDS and views, and this sign-off. It took 28 minutes::

   SIGNOFF FAIL rxbf_cluster (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

``clocks`` and ``electrical`` passed, and so did DRC on its 160 windows,
LVS, slack in both modes at all corners, gatesim, bench, coverage, mutants,
crossings, equivalence and IR drop. The two misses come from one cause::

   fail rxbf_tile: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 9.3604, recorded as 40.873 (within 0.817)

The cluster's run started while the tile's run was still going, and a run
empties its folder when it starts, so the tile's PASS on the same GDS was
not there to be read. Without it the tiles' power is not counted, and the
cluster's power fell to the top's own 9.4 mW. The tile's run then ended in
PASS with every input unchanged. ``make signoff`` now starts the cluster's
sign-off after the tile's, and the same sign-off was run again on the same
layout (cluster-signoff-5).

==============================  ==========================================
figure                          value
==============================  ==========================================
setup WNS, func                 +3.98 ps at SS
hold WNS                        +3.02 ps at FF
die                             76,788 um2 (goal 76,800)
top cell area                   2,283.8 um2 beside the tiles
wire                            183,000 um
==============================  ==========================================
