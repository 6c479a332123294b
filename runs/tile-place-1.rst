tile-place-1: tile floorplan and placement
==========================================

Commit e38a8a8, ``make tile-place tile-report`` on 6 threads. Synthesis
took 32 s, floorplan 16 s, the grid 12 s and placement 141 s.

.. image:: tile-place-1.png

The core is sized from the synthesised area with every flop counted as its
scan twin at 62%. The first synthesis gave 2,497 um2 that way and the
netlist of this run 2,493 um2, both within the 166 rows of 1,664 sites
(89.856 x 44.82 um). The die adds a row at the north and south and 1.08 um
at the east for the M6 strap ends, giving 90.936 x 45.36 um. The picture
shows the multiply-accumulate unit at the west, the register file in the
middle, the loop store in the south-east and the ring port band (red) along
the east edge with its 214 pins.

From ``reports/place.rpt``::

   setup WNS at SS              75.3 ps
   setup TNS at SS               0.0 ps
   hold WNS at FF               -0.6 ps
   utilization with taps        56.0 %
   ring port flops within       4.27 um of the east edge

   u_cmac/accumulator_real[39]$_DFF_P_/D  1059.91  984.61   75.30 (MET)
   u_regfile/g_entry[10].g_lane[1].u_gate.u_icg/ENA  1014.30  891.06  123.23 (MET)

The worst path starts at the single accumulator-clear register, which
selects all 80 addend bits ahead of the 40-bit prefix add; about 280 ps of it
is fanout buffering. It meets timing with 75 ps to spare, so it was left as
it is. The hold misses at FF are all ``ring_in`` into the capture registers
against a zero minimum input delay, which hold repair after the clock tree is
expected to remove.

Not run here: scan insertion, clock tree, routing and every sign-off check
after placement. The early sign-off run on this database passed lock,
placement (taps), exceptions, constrained and sdc (20 of 20 items).
