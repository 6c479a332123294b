cluster-route-2: the cluster routed to GDS on the routed tile's views
===================================================================

The cluster's back end ran from a new placement to GDS with the views of the
routed tile (tile-route-1), on 8 to 12 threads while other runs shared the
machine, with commits e57ffaf to f783b2d. This layout is the one that
cluster-signoff-1 judged.

Global routing at the foot of the spine
---------------------------------------

The placement came out of a fresh synthesis and placement, and its first
global route did not converge::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_beam_output.g_entry\[0\].entry_clk

After 25 minutes of iterations it was stopped. A route of the same
database with ``-allow_congestion`` showed eight gcells of vertical overflow
on M3, M5 and M7, all at y = 7.4 to 8.0 um and x = 95 to 104 um, where the
spine meets the beam output strip and the beam data, scan and clock wires
turn north. With 15% adjustment on the vertical layers instead of 25% the
same route finished in 13 s with no overflow, and M3 stayed at 32% use.

Stages
------

==========================  =============================================
stage                       result
==========================  =============================================
clock tree                  2,270 hold buffers; setup +9.5 ps, hold +14.0 ps
global route and repair     setup +11.5 ps, hold +15.0 ps, no overflow
tiles against their stops   28.4 ps worst, global-route parasitics
detailed route              862, 47, 5, 4, 4, 0 violations, 55 minutes
fill                        29,743 fill and decap cells
extracted, before the ECO   setup -15.7 ps at SS, hold -13.4 ps at FF
==========================  =============================================

Detailed routing was given M2 to M7 only, since decap cells placed in the
gaps after routing shorted 302 nets routed on M1 in a development layout
(cluster-trial-1).

Timing ECO
----------

The threshold-swap ECO (flow/eco_timing.tcl) read the extracted layout::

   before                   setup WNS at SS   -15.7 ps, hold WNS at FF   -13.4 ps
   hold round 1: 35 ends, 15 swaps setup WNS at SS   -15.7 ps, hold WNS at FF   -13.4 ps
   setup round 1: 3 ends, 3 swaps setup WNS at SS    -0.6 ps, hold WNS at FF   -13.4 ps
   setup round 2: 1 ends, 1 swaps setup WNS at SS    13.9 ps, hold WNS at FF   -13.4 ps
   threshold swaps: 19

The hold misses that it left all start at input ports (``smp_first``,
``scan_in``, ``rst_n``). They come from the order in which the ECO reads
its files: the SDC's port budgets count from the mean clock arrival, which
it takes when it is read, and the ECO reads it before the parasitics.
Read after them, as sign-off does, the worst hold is -0.2 ps before the ECO,
and sign-off found +3.8 ps at FF on the ECO layout. The ECO script is left
as the tile's sign-off used it; the order is to be corrected with the next
change to the tile.

Views
-----

The cluster's abstract and Liberty views were written from the ECO layout,
one corner a session, with the tile's views of the same corner.

Layout picture: cluster-route-2.png.
