cluster-place-1: cluster floorplan and placement
================================================

Commit c9b28d6, ``make cluster-place`` on 4 threads, with the tile views of
tile-place-1. Synthesis took 27 s, the floorplan 3 s, the grid 45 s and
placement about 100 s.

.. image:: cluster-place-1.png

From ``logs/2_floorplan.log``::

   [floorplan] top cells 12521, area 1671.9 um2, north 428.4, south 212.0, spine 1031.5
   [floorplan] spine by area 6.97 um, by 283 vertical wires 12.94 um, chosen 13.056 um
   [floorplan] tile 90.936 x 45.360 um, pitch 47.424 um, channel 2.064 um
   [floorplan] die 194.928 x 393.930 um, south strip 6.21 um, north strip 7.56 um, columns 7.680 to 385.008 um

From ``logs/4_place.log``::

   worst slack max 24.11
   tns max 0.00

The spine is set by its vertical routes rather than its area. By area alone
it would be 7 um wide, but the 160 hop wires, the write bus, the beam bus and
the control rows need 283 vertical tracks on M5 and M7. The worst paths are
the beam counter increment fed from the south strip (+24 ps), the beam adder
into the first spine register (+27 ps) and ``smp_ready`` (+28 ps). The ring
inject paths have at least 930 ps of slack and the pick-off paths at least
885 ps, with the tile timed by its placement-stage Liberty view.

The placer's routability mode counted the blocked layers over the tiles as
overflow and inflated 35% of the cells, so it was turned off. A trial global
route of the placed database then showed no overflow, with M3 at about 53%,
M5 at 42% and M7 at 3% in the spine.

Placement blockages in the channels made global placement diverge
(GPL-0304) together with the stop regions, so the channels are kept empty by
leaving them without rows.

Not run here: scan, clock tree, hold repair, routing and the sign-off checks
after placement.
