cluster-dev-2: scan enable and clock trees built from the placement
==================================================================

Development runs of the cluster's tree and global-route stages, in a build
folder of their own, on the placed cluster of this session's synthesis.
The tile entered first by its placed views, then by views written from the
routed tile's 5_1_cts.odb and 6_final.odb (before its ECO), with the flow
scripts as they were changed between the runs. Each stage ran on 6 threads.
The release run (cluster-route-4) repeats them on the final tile views.

What the last sign-off showed
-----------------------------

The clock tree check of cluster-signoff-1 read the stock register tree at
417 ps of insertion with 91.8 ps of skew at SS, the 80 word registers of one
stop spread over up to 50 ps, and the tile pins up to 48.2 ps off their
stops. Flat timing read the ring skew at up to 88.5 ps against 30 ps. The
scan enable pins of stops 4 and 13 failed the 320 ps slew limit (345 ps at
FF) on nets that placement repair had built as one net of some 75 flops per
stop.

Scan enable tree
----------------

The tree stage now removes placement's 40 scan enable buffers and groups
the 2,819 loads by stop or unit, split in halves until a group has at most
96 pins within 60 um. Each group gets a buffer at its centre, sized for its
pins and twice the wire of its box (BUFx4, BUFx6f or BUFx12f). The 16 tile
pins stay on the trunk, which repair_design buffers at global route. A
first try with groups of 40 pins placed 152 buffers, as many as the split
of cluster-route-3 that crowded the beam output strip. Groups of 96 took 81
(76 in the release run). The first version destroyed the old buffers
through the database and stopped the next insert_buffer with::

   [ERROR EST-0104] inconsistent parasitics state

``remove_buffers`` with the buffers by name does the same cleanly.

Stop trees
----------

Buffers inserted in front of the stop registers before the tree stopped
the tree builder from building the clock net at all::

   [WARNING CTS-0105] Net "clk" already has clock buffer stop_clock_162401. Skipping...

and hold repair then ran out of buffers (RSZ-0060). The stop trees are
therefore made after the stock tree: each stop's registers move onto the
leaf net that drove most of them, in bands of at most 30 registers by
height, a BUFx12f at the centre of each band and one at the centre of the
stop. With one buffer for the whole stop, the stop's registers spread over
8.7 ps on placement parasitics but 29.0 ps at global route. With bands they
spread over 2.2 to 2.4 ps and 5.0 to 6.4 ps.

The stock tree leaves its sinks, now the 17 stop buffers among the other
registers, 55 ps apart, so each stop that is early gets delay buffers in
front of its own until it is within 9 ps of the latest. Chasing the latest
stop at every round ran away (149 buffers, the stops 200 ps later), so the
target is fixed at the first round. A BUFx4 adds about 25 ps at SS, so
each added buffer takes the threshold flavour (LVT, RVT or SLVT) that
leaves the smallest error. The stops then stood within 16 ps of each other
(472 to 488 ps at SS).

Tile balance
------------

Each tile pin is balanced against its two stops by the middle of the clock
arrivals at its ring port registers, which the tile's view stage now
writes beside each Liberty view. On the routed tile they are 162.3 to 185.0
ps at SS and 91.7 to 110.5 ps at FF, where the view's whole clock tree path
is 130.8 to 185.1 ps. Balancing to the middle of the whole path, as before,
put the tiles 15.7 ps late. At global route the stops came out some 12 ps
later than the tree stage's placement estimate while the short tile branch
hardly moved, so the route stage now adds a delay buffer in front of every
tile that is more than 12.5 ps early, inside an incremental global route.
Trying flavours there stopped the setup repair after it with EST-0104, so
the flavours are left to the ECO, which swaps them on the extracted layout.

Results
-------

On the routed tile's views from 6_final.odb:

====================================  ===========  ==========  ==========
figure                                stock tree   one buffer  bands
====================================  ===========  ==========  ==========
widest stop spread, tree stage        50 ps (1)    8.7 ps      2.4 ps
widest stop spread, global route      not run      29.0 ps     6.4 ps
stop means apart, global route        not run      14.0 ps     12.9 ps
tile pins against stops, tree stage   48.2 ps (1)  8.3 ps      12.2 ps
tile pins against stops, global rt.   28.4 ps (2)  21.2 ps     11.0 ps
setup WNS at global route             +11.5 (2)    +1.3 ps     +8.4 ps
hold WNS at global route              +15.0 (2)    +15.0 ps    +15.0 ps
global route overflow                 0            0           0
====================================  ===========  ==========  ==========

(1) cluster-signoff-1's own checks on the extracted layout. (2) cluster-route-2.

The global route also read a slew of 290 ps (limit 320 ps) on a 157 um
spine net driven by a BUFx2 left from placement (``place2148``). Extraction
read such nets up to 30% slower in cluster-signoff-2, so the route stage's
repair now works 25% below the slew limit and 20% below the capacitance
limit. A detailed route of this development layout was started and stopped
after 20 minutes to give the release run the machine, so these figures are
not checked on extracted parasitics here.

The development runs stopped at global route; the placement they started
from is pictured in ``cluster-dev-2.png``.
