cluster-route-3: the cluster routed again with split scan enable nets
====================================================================

cluster-signoff-1 failed only on the slew at scan enable pins of stops 4
and 13 (up to 345 ps against 320). Each such net reaches some 75 flops, and
global routing estimated its slew at 188 to 244 ps, so a repair margin
under the limit would not have caught it. The global-route stage
(flow/cluster_route.tcl, commit 2320dd5 and after) now splits every net
that feeds scan enable pins into groups of at most 24 flops by place, each
behind a BUFx6f at the group's centre, before the first route::

   scan enable nets split: 42

The run restarted from the clock-tree database of cluster-route-2 in a
folder of its own, on 8 threads, with the tile views after the tile's
timing ECO (the clock tree had been built on the views before it).

==========================  =============================================
stage                       result
==========================  =============================================
global route and repair     setup +12.6 ps, hold +15.0 ps, no overflow
tiles against their stops   13.3 ps worst, global-route parasitics
detailed route              4,842, 777, 528, 54, 3, 2, 2, 1, 1, 1, 1, 0
                            violations, 63 minutes
fill                        29,833 fill and decap cells
extracted, before the ECO   setup -27.6 ps at SS, hold -14.9 ps at FF
after the ECO (20 swaps)    setup +0.1 ps at SS, hold -14.9 ps at FF
==========================  =============================================

The ECO's hold figure has the same cause as in cluster-route-2: its port
budgets count from a mean clock arrival read before the parasitics. The
one setup end left near zero is ``u_beam_output.beam_valid``, on a path
from the ``rst_n`` input. 180,785 um of wire, 164,938 vias.

Layout picture: cluster-route-3.png.

Outcome
-------

Its sign-off (cluster-signoff-2) cleared the scan enable slews but failed
three checks that cluster-signoff-1 had passed: setup (-31.9 ps on
``rst_n`` to ``u_beam_output.beam_valid``, which the ECO had read as
+0.1 ps), the clock slew limit at ``u_beam_output.beam_data[4]`` (83.3 ps
against 60, where cluster-route-2 had 51.6) and the slew limit at two
buffers in the south half of the spine (``place1765`` at x = 98 um,
y = 70 um, 379 ps). Flat timing on this layout read setup -57.5 ps at SS.
The 42 split nets put 136 buffers into the spine and the beam output
strip, and legalizing them moved the cells around them before the route.
The flow went back to cluster-route-2's (commit e9fdc46); the split waits
until the ECO reads its port budgets after the parasitics and the beam
output strip has room for the clock and the split buffers.
