tile-eco-trial-1: electrical repair with incremental routing on the routed tile
=============================================================================

The ECO stage (flow/eco_timing.tcl) now checks slew, capacitance and
fanout on the extracted layout before its threshold swaps, and repairs what
it finds: ``repair_design`` inside an incremental global route, the new and
resized cells legalized with every other cell locked, the wires of each
changed net destroyed, ``detailed_route`` on the level's layers (again
after DRT-1231, with that pin's net destroyed too), refill and a new
extraction. Two trials ran on copies of the routed tile of tile-route-2
(6_final.odb and its SPEF) on 4 threads, in a folder of their own.

Trial A, the real limits
------------------------

The check found nothing, so the stage left every wire as it was and only
swapped thresholds (59 s)::

   eco_electrical_before    slew 0, capacitance 0, fanout 0
   threshold swaps: 354

The SPEF it passes on is the input's, byte for byte, and all 18,596 nets
kept their geometry. The tile's worst slew is 319.7 ps against 320 ps, on
scan enable pins of the register file, so sign-off's own extraction could
put it over.

Trial B, a change forced by a lower limit
-----------------------------------------

With ``set_max_transition 310`` in a copy of the SDC, the repair inserted 2
buffers and moved 2 cells by 1.0 um at most, leaving 4 nets to route again.
The router then did what a full route does: pin access for every cell,
track assignment on the same 88,328 and 62,423 wires, and passes of 15
minutes each on 4 threads. The third pass stopped on an untouched net far
from the change::

   [ERROR DRT-1231] Pin u_cmac/real_sum\[3\]$_DFF_P_/D does not have access point

and the second attempt ended at the 64-pass limit with 300 violations after
50 minutes, 95 minutes in all.

====================================  ==========  ==========
figure                                before      after
====================================  ==========  ==========
slew misses at 310 ps                 15          0
setup WNS at SS                       +13.1 ps    +12.1 ps
hold WNS at FF                        +2.3 ps     +5.4 ps
router violations                     0           300
nets whose wires changed              none        260 untouched, 4 changed
min-area patches                      31,051      0
====================================  ==========  ==========

A comparison of the two DEF files and a KLayout XOR showed 18,336 of the
18,596 nets unchanged, 260 untouched nets partly routed again (96 of them
clock nets), and every min-area patch of the layout dropped. The router's
own check reads 280 violations on the untouched 6_final.odb, which is why
its later passes tear up nets far from the change.

So this OpenROAD keeps the routed nets in its first pass, but it works on
the whole tile, takes about as long as a full route, and leaves a layout
that its own router calls dirty. Sign-off DRC was not run on trial B's
layout. The stage keeps the repair for a level that needs it, with that
hazard written beside it, and the figures above stand until a sign-off DRC
has judged such a layout. Where the check finds nothing, as on the tile,
the stage changes no wire.
