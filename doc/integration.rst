Ocala-RXBF integration notes
============================

The receive beamforming cluster ``rxbf_cluster`` takes the complex baseband
samples of 64 receive channels at its north edge, one per cycle of its 900 MHz
core clock, and delivers four beams for each frame of 64 samples at its south
edge. A host programs it through a register port on its east edge, on a
100 MHz clock of its own. The cluster is a hard block of 194.928 x 393.930 um
on ASAP7. It holds sixteen hardened tiles (``rxbf_tile``) and the logic of the
top level, about 300,000 placed cells in all, and no memory macros. Signals
route on M2 to M7, and M8 and M9 carry its power mesh.

The pins and registers are specified in the Ocala-RXBF interface document,
and operation in the Ocala-RXBF specification, whose Floorplan, Clocking and
reset distribution, Power grid and Timing budgets sections derive the figures
used here. The routed figures come from the runs of 2026-12-21 (runs/).

Hand-off views
--------------

``make handoff`` builds every view below from a clean checkout and gathers
them in ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - ``rxbf_cluster.gds`` with the tiles' layout in it, and
       ``rxbf_tile.gds``, both streamed by KLayout from the final DEF
   * - LEF abstract
     - outline, signal pins in the order below, supply pins on the M8 and
       M9 straps of the mesh (tile: its M6 straps), obstructions over every
       routed layer (cluster M1 to M9)
   * - pin order
     - ``rxbf_cluster_pins.csv``, every pin by edge and in order along it,
       with layer, offset and width in um, generated from the final
       database by ``flow/pin_order.py``
   * - Liberty
     - one view for each of SS, TT and FF, each written in a session with
       only that corner loaded, from the extracted layout, without the SDC's
       input driving cell. The SDC and the parasitics are read again after
       the extraction, since views written before that fix stated a tile
       clock path up to 36 ps too early.
   * - netlist
     - Verilog of each level after its ECO, without fill and taps
   * - SPEF
     - the ECO's parasitics of each level (``6_eco.spef``), which match the
       netlists. The kit has one set of extraction rules, so one file serves
       every corner.
   * - SDC
     - functional and scan shift modes of each level, one file a corner
       (``rxbf_cluster.func.SS.sdc`` and so on), written by the timer
       (``scripts/handoff_sdc.tcl``) from the project's SDC on the final
       netlist and parasitics with that corner's cells. The project's SDC
       counts each port budget from the register whose clock arrival lies
       nearest the mean, found on the layout by the sign-off command's
       ``sdc.tcl`` one corner a session. The written file names that
       register's clock pin in each ``-reference_pin`` and sources
       nothing. One file for all corners would not do: with the register
       of SS, the inputs read hold -6.7 ps at FF where sign-off reads
       +3.9 ps.
   * - read-back
     - ``readback/rxbf_tile.txt`` and ``readback/rxbf_cluster.txt``: each
       view read again in fresh KLayout and OpenSTA sessions by
       ``scripts/handoff_readback.py``

Pins
----

The cluster has 208 signal pins on three edges and none on the west edge.
Each edge faces the unit that it serves: the front end at the north, the
image processor at the south and the host bus at the east. North and south
pins are on M5, eight tracks (0.384 um) apart.

.. list-table:: North edge, west to east, on M5
   :header-rows: 1
   :widths: 14 56 30

   * - position
     - pins
     - x (um)
   * - 1 to 32
     - ``smp_data[0]`` to ``smp_data[31]``
     - 84.012 to 95.916
   * - 33 to 35
     - ``smp_first``, ``smp_ready``, ``smp_valid``
     - 96.300 to 97.068
   * - 36, 37
     - ``clk``, ``rst_n``
     - 97.452, 97.836

.. list-table:: South edge, west to east, on M5
   :header-rows: 1
   :widths: 14 56 30

   * - position
     - pins
     - x (um)
   * - 1 to 11
     - ``scan_en``, ``scan_in[0]`` to ``[3]``, ``scan_in[8]``,
       ``scan_out[0]`` to ``[3]``, ``scan_out[8]``
     - 80.172 to 84.012
   * - 12 to 77
     - ``beam_data[0]`` to ``beam_data[63]``, ``beam_ready``, ``beam_valid``
     - 84.780 to 109.740
   * - 78 to 85
     - ``scan_in[4]`` to ``[7]``, ``scan_out[4]`` to ``[7]``
     - 110.508 to 113.196

One free track step separates the groups on the south edge. The beam pins
are centred on the spine, and the chains of the left tile column (with the
configuration chain) lie to their west and those of the right column to
their east.

.. list-table:: East edge, north to south, M4 and M6 in turn
   :header-rows: 1
   :widths: 14 56 30

   * - position
     - pins
     - layer
   * - 1
     - ``cfg_ack``
     - M4
   * - 2 to 17
     - ``cfg_addr[0]`` to ``cfg_addr[15]``
     - M6 first, then in turn
   * - 18, 19
     - ``cfg_clk``, ``cfg_error``
     - M6, M4
   * - 20 to 51
     - ``cfg_rdata[0]`` to ``cfg_rdata[31]``
     - M6 first, then in turn
   * - 52, 53
     - ``cfg_req``, ``cfg_rst_n``
     - M6, M4
   * - 54 to 85
     - ``cfg_wdata[0]`` to ``cfg_wdata[31]``
     - M6 first, then in turn
   * - 86
     - ``cfg_write``
     - M6

The east pins take every second track of each layer from 0.5 um below the
north-east corner, within the north strip. The M4 pins step 0.096 um and the
M6 pins 0.128 um, so within each layer they follow the order above, and the
M4 pins end at y = 389.388 um while the M6 pins reach down to 387.984 um.
The first pin is at y = 393.420 um.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - pin
     - the SoC provides
   * - ``clk``
     - north, M5
     - 900 MHz (1,111 ps), with its jitter inside the 35 ps (setup) and
       8 ps (hold) of uncertainty that the cluster's constraints reserve
   * - ``cfg_clk``
     - east, M6
     - 100 MHz (10 ns), asynchronous to ``clk``. It may stop between
       register requests.

In scan shift both clocks run at 100 MHz with ``scan_en`` high. The
cluster's Liberty views state the clock tree paths from each clock pin
(release-11 at 2e081e3, the release run of 1.4, in ps, rise, as the views
of ``make cluster-views-final`` write them):

===========  =================  =================  =================
clock        SS min / max       TT min / max       FF min / max
===========  =================  =================  =================
``clk``      452.3 / 323.0      352.2 / 415.3      295.9 / 214.8
``cfg_clk``  46.4 / 52.8        35.7 / 40.6        29.7 / 33.8
===========  =================  =================  =================

The own clock tree check measures the insertion over the top's 2,760
``clk`` registers, each at its active edge (the falling edge less half the
period at the 64 lockup latches), at 522.2 ps at SS, 403.5 ps at TT and
336.4 ps at FF (mean), with 40.8, 29.7 and 26.9 ps of skew; sign-off reads
the same 522.2 ps and 40.8 ps at SS. The views' clock tree paths do not
bound those registers: at SS the minimum rise path (452.3 ps) is longer
than the maximum (323.0 ps), and both lie below the registers' 500.3 to
541.1 ps. Which sinks the timer takes for them was not examined. The port
budgets below count from the mean arrival at the registers, so the SoC
clock tree should allow for it. Inside the cluster, each tile's own view
gives its clock tree paths as 162.7 to 214.2 ps at SS, 121.1 to 159.8 ps at
TT and 97.4 to 134.2 ps at FF, with its ring port registers at 205.4 to
210.6, 150.8 to 157.8 and 120.1 to 127.5 ps (latest arrivals).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - clock
     - the SoC provides
   * - ``rst_n``
     - ``clk``
     - active low, synchronous to ``clk``, within the 450 ps budget
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - active low, synchronous to ``cfg_clk``, within the 4 ns budget

Both resets are synchronous, so their clocks must run while they are low.
Either may be asserted alone and for any number of cycles, and each affects
only its own domain, as the interface document describes. A core reset keeps
the loop store, the start offsets and the register file, so a loaded
program survives it. ``smp_ready`` and ``beam_valid`` stay low until the
third ``clk`` edge after ``rst_n`` rises at the earliest. The testbench
brings the cluster up by holding both resets low, releasing ``cfg_rst_n``
after four ``cfg_clk`` cycles and ``rst_n`` one ``clk`` cycle later.

Port budgets
~~~~~~~~~~~~

A budget is the part of the clock period that the SoC side of a path may take,
counted from the mean clock arrival at the registers of the cluster. An input
must be stable at the pin no later than the budget after the clock edge, and
may change from the edge on. An output is stable at the pin early enough for
the wire and capture setup on the SoC side to take the whole budget, and may
change from the edge on, so the capture register there must need no more hold
than that.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 22

   * - ports
     - clock
     - budget
     - output load
   * - ``smp_valid``, ``smp_first``, ``smp_data``, ``smp_ready``
     - ``clk``
     - 450 ps
     - 5 fF
   * - ``beam_ready``, ``beam_valid``, ``beam_data``
     - ``clk``
     - 600 ps
     - 10 fF
   * - ``rst_n``
     - ``clk``
     - 450 ps
     -
   * - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``clk``
     - 450 ps
     - 5 fF
   * - ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, ``cfg_error``
     - ``cfg_clk``
     - 4,000 ps
     - 5 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 450 ps
     - 5 fF
   * - every port in scan shift
     - its chain's clock
     - 3,000 ps
     - 5 fF

Inputs are timed as driven by a BUFx4_ASAP7_75t_R. Note that ``beam_ready``
reaches the output register's load enable and the FIFO read without a
register, so the SoC must hold it to the 600 ps budget like the registered
beam outputs.

Supply
------

The cluster has one supply net, ``VDD``, and one ground net, ``VSS``. Its
supply pins are the straps of its mesh on M9 and M8, 1.6 um wide. On M9, 19
straps of each net run the full height of the die, ``VDD`` centred at
x = 5 + 10n um and ``VSS`` at x = 10 + 10n um (n = 0 to 18). Under them, the
M8 straps run east to west, ``VDD`` at y = 5 + 10n um and ``VSS`` at
y = 10 + 10n um, so the SoC's grid may join the cluster on either layer.

The IR analysis of the cluster feeds it from the SoC bumps, one of each
rail on a staggered 50 um grid. The feed points are ``VDD`` at (25 + 50i, 25 + 50j) um
and ``VSS`` at (50 + 50i, 50 + 50j) um, which gives 32 ``VDD`` and 21
``VSS`` points over the die. Each point lies where an M9 and an M8 strap of
the same net cross, so a bump grid with that pitch and offset lands on the
mesh directly. Of the 3% static drop allowed on each rail, 2.2% is the
cluster mesh's share from these points to the tile pins and 0.8% the tiles'
own. On the workload at TT the cluster draws 39.61 mW, 31.59 mW of it in
the tiles (1.974 mW each), and the static drop is 0.78% at the tile pins
and the top's cells, with 0.16% inside a tile (release-11's sign-off). By
group of cells (``make power-breakdown``, release-11): a tile's clock
network 0.699 mW, registers 0.460 mW, logic 0.803 mW and hold buffers
0.012 mW; the top's clock network 2.118 mW, registers 3.169 mW, logic
2.594 mW and hold buffers 0.134 mW.

Programming
-----------

The host loads a run through the register port while the sequencer is
STOPPED, which it is after a core reset. The sequence for the program of
the specification is as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - step
     - access
     - address
     - data
   * - 1
     - read STATUS until bit 0 (STOPPED) is set
     - ``0x0004``
     -
   * - 2
     - write the 16 loop instructions to every tile with LOOP_ALL
     - ``0x3000 + 0x10 * slot``
     - instruction word
   * - 3
     - write the start offset of each tile ``t`` with OFFSET
     - ``0x1004 + 0x100 * t``
     - ``2t``
   * - 4
     - write entries 8 to 13 of each tile, lanes 0 and 1, with RF
     - ``0x2000 + 0x100 * t + 0x10 * entry + 4 * lane``
     - weights and steps
   * - 5
     - set RUN in CTRL
     - ``0x0000``
     - ``1``

That is 16 + 16 + 192 = 224 writes. Entry 8 + k of tile ``t`` holds the
weight (lane 0) and the step (lane 1) of its channel ``k``, which is array
channel ``t + 16k``. The base weights go two to an entry, channels 0 and 1 in
lanes 0 and 1 of entry 12, and channels 2 and 3 in entry 13. Each value is
a complex Q1.15 number with I in bits 15:0 and Q in bits 31:16. The
testbench's workload case writes the base weight into lane 0 of entries 8 to
11 as well. The sequencer then waits (STATUS bit 2, WAITING) for a sample
that carries ``smp_first``, and starts with it.

The instruction words of that program, as the reference model writes them
for the workload case, are these.

========  ==============  ==============================================
slot      word            instruction
========  ==============  ==============================================
0         ``0x18007E80``  pick into 0 mod 1, inject 15 mod 3
1         ``0x25241800``  MACZ A = 4 mod 2, B = 8, base entry 12 lane 0
2         ``0x472C9800``  MAC A = 5 mod 2, B = 9, base entry 12 lane 1
3         ``0x45351A00``  MAC A = 6 mod 2, B = 10, base entry 13 lane 0
4         ``0x473D9A00``  MAC A = 7 mod 2, B = 11, base entry 13 lane 1
5         ``0x800001F0``  STORE into 14 mod 3
6         ``0x64041840``  ROT B = D = 8, base entry 12 lane 0
7         ``0x66049848``  ROT B = D = 9, base entry 12 lane 1
8         ``0x64051A50``  ROT B = D = 10, base entry 13 lane 0
9         ``0x66059A58``  ROT B = D = 11, base entry 13 lane 1
10 to 15  ``0x00000000``  NOP
========  ==============  ==============================================

To stop, the host clears RUN. The cluster finishes the frame in progress and
drains (STATUS bit 3, DRAINING) until the four beams of every accepted frame
have reached the output FIFO, and then reports STOPPED. The host polls
STATUS until bit 0 is set. FRAMES and BEAMS then hold the counts of the run.
Weights, steps, offsets and the program can now be rewritten, and setting
RUN starts the next run. A tile write made while the sequencer is not
STOPPED is acknowledged with ``cfg_error``, changes nothing and is never
applied later, so the host must repeat it after the stop.

Open items at hand-off
----------------------

The views come from release-11's build (runs/release-11.rst), the release
run of 1.4: ``make signoff`` from an empty build at 2e081e3, with SIGNOFF
PASS at both levels and every own check passing. The pending list holds
release 1.1's power target (see the README, Open). What the integrator
should still know:

* Ring skew by flat timing: 12.4 ps at SS, 13.3 ps at TT and 15.0 ps at FF
  against 30 ps. Sign-off times the tiles by their views and does not see
  it.
* The margins at FF are small: hold +3.7 ps at the cluster, +5.8 ps at
  its inputs by the read-back of these views, +3.7 ps by flat timing, and
  +5.96 ps in the tile.
