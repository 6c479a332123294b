place-scan-1: full scan at both levels
======================================

Commit 5fe81e2, ``make tile-place cluster-place`` with the scan stages, 6
threads for the tile and 4 for the cluster. Each flop is replaced by its
SDFHx1 twin after the floorplan (flow/scan_swap.py), and the chains are
stitched by location between global placement and the repairs
(flow/scan_stitch.py). Placement runs in two sessions around the stitching.

.. list-table::
   :header-rows: 1

   * - figure
     - tile before scan (tile-place-1)
     - tile with scan
     - cluster before scan (cluster-place-1)
     - cluster with scan
   * - setup WNS at SS (ps)
     - +75.3
     - +69.85
     - +24.1
     - +13.26
   * - setup TNS at SS (ps)
     - 0
     - 0
     - 0
     - 0
   * - utilization
     - 56.0%
     - 61.3%
     -
     -

Chains:

* Tile: four chains of 698, 698, 698 and 697 cells, each a band of flops
  walked in strips that start and end at the east edge, with no lockup.
* Cluster: chains 0 to 7 of 5,919 shift cycles each, a head of 335 or 343
  top flops followed by eight tile chains, with a lockup latch
  (DLLx1) before each tile entry. Chains 0 to 3 run through tiles 0 to 7 and
  chains 4 to 7 through tiles 15 to 8, so every chain ends at the south edge.
  Chain 8 holds the 87 ``cfg_clk`` flops.

A first version also put a lockup latch between the last tile and
``scan_out``. It launched ``scan_out`` from the falling edge against the
functional 450 ps output delay and missed by 11.56 ps (TNS -83.48 ps) on the
eight ports, so that latch was dropped.

The shift simulation (scripts/scan_shift_sim.py, Icarus with the kit's cell
models) holds ``scan_en`` high, shifts every chain for its length plus 128
cycles, and checks ``scan_out`` and every chain cell against a model of the
chain:

.. list-table::
   :header-rows: 1

   * - level
     - cycles
     - cell states checked
     - mismatches
     - run time
   * - tile
     - 826
     - 2,305,366
     - 0
     - 24 s
   * - cluster
     - 6,047
     - 287,250,641
     - 0
     - 1,425 s

Its companion test swaps two cells of a tile chain (726 mismatches) and cuts
an SI (157,600 mismatches), and the simulation fails on both. The floorplan
check traces all four tile chains and all nine cluster chains from
``scan_in`` to ``scan_out``.

Not run here: equivalence with the scan netlist, and timing in the
scan-shift mode after the clock tree.
