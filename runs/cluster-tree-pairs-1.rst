cluster-tree-pairs-1: the cluster's tree stage balanced on the ring register pairs
===================================================================================

A development build of the commits that led to df5e666: ``make -j2
cluster-place tile-views-final THREADS=6 CLUSTER_THREADS=8
TILE_ROUTE_THREADS=14`` from an empty build folder, then ``make
cluster-cts`` four times at ``CLUSTER_THREADS=8`` on the same placed
cluster and tile views, each time with the scripts of one step below. The
tile repeated release-6: its views give the ring port registers at 205.37
to 210.60 ps at SS (latest arrivals) and 112.70 to 122.91 ps at FF
(earliest), and ``ring_inject`` at 209.89 and 122.91 ps.

Cause
-----

The ring skew that flat timing measures is the worst pair of a tile
register at a ring pin and the cluster register at the pin's other end.
release-6 failed it at SS (30.8 ps, tile 6), and cluster-eco-pairs-1's
ECO, which balances each tile on these pairs, left 28.8 ps at SS with
tiles 6 and 7 late. The tree stage and global route still balanced each
tile on the middle of its ring port registers against the mean of its two
stops, and the ECO can only delay a tile. The first tree below, balanced
on the pairs, showed the second cause: a tile meets two stops, and the
stops' mean arrivals lay 20 ps apart (391.1 to 410.8 ps at SS after the
group balance, stops 0 and 1 at its ends), which widens the range of that
tile's pairs by as much.

A third cause lay in the flavour picks. ``replace_cell`` drops the
estimated parasitics of the swapped cell's nets, so that each flavour that
the tree stage tried was timed without the wire load of its nets. The
tool's own figures, stop 0's mean register arrival at SS and FF in ps on
this build's 5_1_cts.odb::

   A  as read, estimated                         518.78  318.50
   B  its three leaves swapped to L              506.50  313.43
   C  swapped back to R                          512.99  315.35
   D  estimate_parasitics -placement again       518.78  318.50
   E  leaves in L, estimated again               511.64  316.29

C should equal A. After ``est::estimate_parasitic_net`` on the swapped
cell's nets, the figure is E's, as after a whole estimate. Parasitics read
from SPEF stay through a swap (a clock buffer of the tile, swapped to SL
and back on its extracted layout, read 210.32 ps before and after), so the
ECO's trims were judged right.

Fixes (df5e666)
---------------

* Tree stage: the register delay steps run until every tile is at least
  3 ps early on the middle of its pairs at SS, and a tile early by more
  than half a buffer takes a delay buffer whose flavour leaves its worst
  pair smallest, judged as if the tile were 3 ps later (``tile_pair_error``).
  Global route adds its delay buffers by the same middle.
* Stop trim (``trim_stop_clocks``): after the group balance, each stop's
  leaves (together), front and balance buffers take the flavours that
  bring its mean arrival nearest the mean of all stops at SS and FF; the
  ECO runs it again on the extracted layout.
* Tile flavour trim (``trim_tile_flavors``): each tile's branch buffer and
  its delay buffers take the flavours that leave its worst pair smallest,
  at the tree stage with the 3 ps bias, in the ECO without. The branch
  buffer is built in L, so R delays a tile by a few ps and SL advances it:
  the ECO can now take a little off a late tile.
* ``swap_master`` estimates the swapped nets again in the cluster's
  flavour picks. The tile's tree stage keeps its pick of the inject
  buffer's flavour as release-6 built it (without the new estimate), so
  that the tile repeats; that pick is judged on dropped estimates.
* The ECO measures one buffer's delay on a tile's delay buffer, or, where
  no tile has one, on a register-tree balance buffer in front of a
  BUFx12f front, the same load (26.8 / 34.1 / 22.8 ps at SS and 15.3 /
  17.6 / 14.1 ps at FF for L / R / SL on this build's tree).

Results
-------

Tree stage on placement parasitics, derates lifted, SS latest and FF
earliest arrivals:

.. list-table::
   :header-rows: 1

   * - tree stage
     - stops at SS (ps)
     - worst ring register pair (ps)
     - steps
   * - balance on pairs, no stop trim
     - 519.5 to 540.9
     - 18.2 (tile 15, +18.2 at SS; tiles 1, 7, 9, 10 +17.0 to +17.1)
     - 8 register, 16 tile
   * - with the stop trim, picks on dropped estimates
     - 517.2 to 525.7
     - 12.3 (measured on fresh estimates; the picks that led to it were judged on dropped ones)
     - 7 register, 16 tile
   * - with the stop trim, picks re-estimated
     - 511.1 to 517.2
     - 16.7 (every tile early: -10.6 to -16.7)
     - 7 register, 0 tile
   * - and the tile flavour trim (df5e666)
     - 511.1 to 517.2
     - 13.8 (tile 1, -13.8 at FF; all tiles early at both corners)
     - 7 register, 0 tile, 15 swaps

The last tree held setup at +12.36 ps and hold at +15.00 ps after its
repair, with 469 hold buffers (263 on scan paths). Each stop's own spread
stayed at 2.6 ps at most. The tiles are left early on purpose: extraction
moves the stops by 10 to 20 ps, and the ECO can delay a tile by a buffer
or, by flavours, move it a few ps either way.

This record covers the tree stage only. The same build was taken on
through routing and the ECO in cluster-eco-ring-1, and release-7 (df5e666)
built the same layout from an empty build: its routed cluster before the
ECO (6_final.odb, byte-identical to this build's) is release-7.png.
