tile-route-2: the tile rebuilt with the shared back-end scripts
===============================================================

The build folder of the earlier sessions was gone, so the tile ran again
from synthesis to its routed views with ``make tile-place tile-views`` and
``make tile-gds tile-views-final`` on 8 threads (6 from the final stage on).
The tree, route, final and ECO stages now share their set-up, reports,
fill and extraction (flow/backend_common.tcl, flow/layout_common.tcl), one
final stage serves both levels, and the ECO reads the SDC, the parasitics,
the SDC and the parasitics again.

Stages
------

=====================  ==================================================
stage                  result
=====================  ==================================================
placement              setup +69.85 ps, hold +4.67 ps, 61% utilization
clock tree             hold +5.07 ps, 2,706 um2, 67% utilization
global route           setup -0.04 ps, hold +6.03 ps, no overflow
detailed route         5,414, 644, 549, 3, 0 violations, 44 minutes
extracted, before ECO  setup +13.1 ps at SS, hold +2.3 ps at FF
ECO                    354 threshold swaps, hold +5.5 ps, setup +13.1 ps
=====================  ==================================================

Every figure up to global route equals tile-route-1's, as the stages are
the same commands. Detailed routing took 44 minutes on 8 threads against 2
hours 15 minutes on a shared machine. The tree stage's log and its
``cts.rpt`` were overwritten by a restart that was stopped within a minute,
so the tree's figures here come from the first run's console output.

ECO reading order
-----------------

With the SDC read after the parasitics, the ECO's own timer now agrees
with sign-off: it ends at hold +5.5 ps where sign-off reads +5.4 ps, while
the ECO of tile-route-1 reported +6.9 ps for the same +5.4 ps. It made the
same 354 swaps, and sign-off's setup and hold are unchanged. The
electrical check that the ECO now runs first found no slew, capacitance or
fanout miss on the tile::

   eco_electrical_before    slew 0, capacitance 0, fanout 0

Ring port registers
-------------------

The view stage writes the clock arrivals at the 161 ring port registers
beside each view (``rxbf_tile_CORNER.ring_port``), for the cluster's tile
balance:

======  ==========  ========  ========
corner  mean (ps)   earliest  latest
======  ==========  ========  ========
SS      162.5       162.3     185.0
TT      117.0       116.9     137.4
FF      91.9        91.7      110.5
======  ==========  ========  ========

The layout picture (``reports/final.png``) is byte for byte the one kept
with tile-route-1, so it is not kept again.
