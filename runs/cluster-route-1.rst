cluster-route-1: the cluster's clock tree and routes on trial tile views
=======================================================================

These runs brought the cluster's back end (flow/cluster_cts.tcl,
flow/cluster_route.tcl, flow/cluster_finish.tcl) up to a routed and filled
database before the routed tile existed. They ran in scratch folders on 4
threads, first on the placement of cluster-place-1 with the tile's
placement-stage views, then on the placement of place-scan-1 with a trial
view of the tile written from its clock-tree database (flow/views.tcl's
commands on ``5_1_cts.odb`` with placement parasitics). Neither database is
a release, and no whole sign-off run was made on them.

Tree builder with the tiles on the clk net
------------------------------------------

With the 16 tile clock pins left on ``clk``, the tree builder put them, with
the 20 clock gates, on a macro tree of its own, clustered four to a branch
over up to 182 um, and then balanced it against the registers::

   [INFO CTS-0011]  Clock net "clk" for macros has 36 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 181.9 um.
   [INFO CTS-0036]  inserted 547 delay buffers

   1949.70 source latency u_stop_5/word[76]$_DFFE_PN_/CLK ^
   -723.72 target latency u_tile_6/clk ^
   1250.50 setup skew

The stop registers were clocked at about 1,970 ps and the tile pins anywhere
from 930 to 1,480 ps. We therefore take the tile pins off the net before the
tree is built, let the tree builder make the register trees alone, and give
the tiles a branch of their own. It starts on the first net of the trunk that
branches, so the stops and the tiles share the trunk, and runs down the
central lane of the spine as a binary tree (middle of the columns, pairs of
rows, rows, one buffer a tile). Each tile's clock pin plus the tile's
insertion delay is then held to the mean clock arrival of the stop registers
on its two ring paths. A buffer at the tap delays the registers while a tile
is late, and a buffer in front of a tile's own branch buffer delays the tile
while it is early. The tile's insertion delay is the middle of the min and
max clock tree path of its ``clk`` pin in the view.

The register tree alone had 342 to 463 ps of latency at SS (rise, 121 ps of
skew, mostly between gated and free branches), with the trunk reaching its
first branch at about 85 ps.

Placement-stage view
--------------------

The placement-stage view has an ideal clock, a 209 fF ``clk`` pin and a clock
tree path of 0 to 390 ps, so the balance aimed at 195 ps. The tile branch
met it within 27.8 ps on placement parasitics, after 9 buffers at the tap and
11 in front of tiles. Hold repair then failed::

   [INFO RSZ-0046] Found 1614 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -122.575 | -127107.797 | u_stop_6/word[1]$_DFFE_PN_/D
       final |       0 |    3282 |            0 |    +0.4% | -68.738 | -65691.781 | u_stop_1/word[13]$_DFFE_PN_/D
   [ERROR RSZ-0060] Max buffer count reached.

The worst paths run from the tiles' ``ring_out`` to the stops. The view's
``ring_out`` arcs leave out the tile's insertion delay (111 ps from the
``clk`` pin at SS), so a tile clocked early launches far too early at the top.
Hold across the tile edge cannot be judged from that view. We routed the
database without hold repair to bring the later stages up:

* Global route: no overflow, 7 s, the spine's M2 at 11%, M3 31%, M5 26%.
* Detailed route: 3,037 violations after the first pass, none after the
  fifth, 104 minutes in all while two other routes shared the machine.
  ``detailed_route -bottom_routing_layer`` is refused by this OpenROAD
  (DRT-0509), so the layers are now set by ``set_routing_layers`` before it.
* Fill stopped with ``[ERROR DPL-0050] No fillers found for LVTN.``, because
  the rows hold LVT and SLVT cells and the fill list had RVT only. Fill now
  lists the decap and filler cells of all three flavours.
* With extracted parasitics the stop to tile skew grew to 49.5 ps (tile 4),
  the 209 fF pin making each tile's last wire count.

Trial view from the tile's clock tree
-------------------------------------

That view has an 11.7 fF ``clk`` pin and a clock tree path of 167.2 to
213.5 ps at SS and 99.8 to 132.1 ps at FF. On the placement with scan:

.. list-table::
   :header-rows: 1

   * - stage
     - worst stop to tile skew
     - setup WNS at SS
     - hold WNS at FF
   * - clock tree, placement parasitics
     - 15.8 ps
     - +3.40 ps
     - +3.60 ps (835 hold buffers)
   * - global route
     - 18.8 ps
     - +7.53 ps
     - +4.70 ps
   * - extracted, after detailed route
     - 17.8 ps
     - -5.7 ps
     - -12.0 ps

Detailed routing ended with no violation after 101 minutes. So the balance
made on placement parasitics holds after routing once the tile pin is
small. Timing did not: the worst setup end became the enable of the
clock gate in ``u_row_7`` (the south row, fed from the register port at the
north end), and hold failed on scan inputs of the beam output FIFO entries,
whose gated clocks arrive up to 50 ps after the free ``beam_valid`` register
that launches them. Both moved 13 to 17 ps from global route to extraction.
The flow therefore repairs setup to 10 ps and hold to 15 ps
(``CLUSTER_SETUP_MARGIN``, ``CLUSTER_HOLD_MARGIN`` in flow/cluster_backend.mk).

A trial of the sign-off's ``crossings`` and ``structure`` checks on this
database first stopped in Yosys::

   ERROR: Cannot add cell `\tile_balance_register2293' because a signal with the same name was already created

``insert_buffer`` makes a buffer and its net unique by appending numbers, so a
buffer and a net given one stem can meet. The stems now differ (``_net`` on
the nets). With the nets renamed and the register port's crossings listed,
both checks passed (crossings 8 of 8, structure 7 of 7).

Not run here: sign-off timing, power, IR, DRC and LVS.
