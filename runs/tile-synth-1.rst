tile-synth-1: first synthesis and the multiplier count
======================================================

The first synthesis of the full tile (commit 5ef27d9, flow/synth.tcl on
LVT, RVT and SLVT, an empty adder map, Booth multipliers, ABC for delay at
1111 ps) was run twice, with ``MULTIPLIERS`` 4 and with 3 in a copied package.

.. list-table::
   :header-rows: 1

   * - figure
     - MULTIPLIERS 4
     - MULTIPLIERS 3
   * - logic cells (buffers and ties aside)
     - 15,890
     - 15,564
   * - all cells
     - 17,550
     - 17,168
   * - flops
     - 2,791
     - 2,714
   * - cell area (um2)
     - 2,290
     - 2,207
   * - SLVT share
     - 5.5%
     - 5.2%

From ``1_synth.stat`` with four multipliers::

   Summary of rxbf_tile
     cells          17550
     logic cells    15890
     flops           2791
     SLVT share       5.5 %
     cell area       2289.7 um2

Both counts are well below the 25,000-cell estimate, and four multipliers
come nearer to it, so ``MULTIPLIERS`` stays 4. The tile is about 64% of the
estimated count and 67% of the estimated area. The flop count (2,791) is
close to the 2,900 of the estimate, while the other logic is about 13,100
cells against the estimated 22,000. The design was neither padded nor cut. The cluster floorplan is sized from the measured
tile, not from the estimate.
