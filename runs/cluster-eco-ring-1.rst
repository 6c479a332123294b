cluster-eco-ring-1: the ECO's ring trim after the reroute, on a development build of df5e666
============================================================================================

The development build of cluster-tree-pairs-1 (df5e666, tile and cluster
from an empty build folder) was taken on through global route, detailed
routing, the final stage and the ECO with ``make cluster-eco THREADS=4
CLUSTER_THREADS=4``. Its ECO repeated release-7's figure for figure (same
tap and tile choices, same reports), so this build stands for release-7's
cluster. The ECO's second session, the one on the rerouted layout
(``ECO_REROUTED=1``, ``6_eco_routed.odb`` with its SPEF), was then run again
with the ring trim of 5e60db5, at 8 threads, and flat timing was run on
each result (``make flat-timing OWN_FROM=final OWN_MODES=func``).

Cause
-----

The ECO's log on the first run::

   Ring register pairs before the ECO, extracted parasitics: worst ring register pair 30.7 ps
   register taps early against the latest: 8 (north, south, rows 0 to 3, north and south gates; 1 step each)
   tiles early against their stops: 10 (0 4 5 6 7 8 9 10 11 14)
   ECO route: 0 violations after detailed routing
   tap trim: 8 taps
   Stop clock trim after the ECO's reroute, extracted parasitics (ps): 21 units swapped
   Ring register pairs after the trim, extracted parasitics: worst ring register pair 33.0 ps

and flat timing at SS::

   FAIL  ring-skew-1   32.4 ps, u_stop_0/word[52]$_DFFE_PN_ to u_tile_1/u_ring_port/captured[52]$_DFF_P_ (capture earlier by 32.4 ps)
   FAIL  ring-skew-15  32.4 ps, u_tile_15/u_ring_port/ring_out[22]$_DFF_P_ to u_stop_15/word[22]$_DFFE_PN_ (capture later by 32.4 ps)

Every other tile read 14.7 ps at most. Extraction had left the taps of
rows 0 to 3 and the strips 19 to 41 ps early against rows 4 and 5 (the
trunk's lower half, as in cluster-route-7), so each took one BUFx4 step,
and the tiles' delay buffers were chosen with the stops moved by one step
in the L flavour (29.7 ps at SS). After the reroute the taps' target, the
latest tap without a step, had itself moved 8 ps later, and the tap trim
gave rows 0 and 1 the R flavour to reach it: their stops came out some
37 ps later instead of 30, and tiles 1 and 15, which meet stops of rows 0
and 1 only and had taken no delay buffer, were left 33 ps early at SS.

Fix (5e60db5)
-------------

After the tap trim and the stop trim, ``trim_ring_clocks`` takes, in two
passes, each tap's ECO buffer, each stop's clock cells (leaves together,
front, balance buffers) and each tile's branch and delay buffers, and gives
each the flavour that leaves the worst ring register pair of the tiles
that it clocks smallest (tile s injects into stop s and tile s + 1 picks
from it, tile 0 from stop 16). A tap's buffer chooses only among flavours
that keep its registers within 12 ps of the taps' target. A swap keeps
every wire, so the extraction stays valid.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of df5e666 (release-7's)
     - with the ring trim of 5e60db5
   * - worst ring register pair, ECO report
     - 33.0 ps (tiles 1 and 15, early at SS)
     - 19.1 ps (tile 1, -19.1 at SS)
   * - ring skew by flat timing, SS / TT / FF
     - 32.4 / - / 16.1 ps
     - 19.7 / 16.1 / 17.7 ps
   * - ECO setup WNS at SS, hold WNS at FF
     - +16.8 / +5.9 ps
     - +16.8 / +4.4 ps
   * - flat setup at SS, hold at FF
     - +16.8 / +5.5 ps
     - +16.8 / +4.8 ps

The rows 0 and 1 taps end 13.9 and 10.9 ps before the taps' target
(eco_ring_trim.rpt): their stops took faster flavours for tiles 1 and 15,
which moved the taps' register means past the 12 ps that the tap buffers
alone may take. Flat timing at TT was not run on the first ECO. Sign-off
was not run on this layout; the release run of 5e60db5 carries the change.
