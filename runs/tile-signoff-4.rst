tile-signoff-4 and tile-signoff-5: the tile of tile-route-2 signed off
======================================================================

Both runs are ``signoff run signoff/rxbf_tile.toml -j 6 --out build/signoff/rxbf_tile``
inside ``make -j2 signoff``, beside the cluster's back end, on the layout of
tile-route-2.

tile-signoff-4
--------------

Commit 7472005's bench with the flow of 44c7cf6 as it then stood in the
working tree. 27 checks passed and one failed::

   SIGNOFF FAIL rxbf_tile (not signed off): 27 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every gate-level run that powers the registers up to ones failed at the
second clock edge::

   BENCH FAIL at 1.666 ns, cycle 2: beam_valid high with reset pin history 000
   BENCH FAIL at 1.666 ns, cycle 2: beam ffffffffffffffff delivered outside a run

The beam port now closes on the second edge of a reset, and the bench's
new edge-by-edge checks took the power-on reset as one already three edges
old, since the pin history started low. The garbage beam that the output
register powers up with was also scored. The bench now counts the power-on
reset from the first edge and scores the beam port once it has closed
(commit 720dc5b). The runs from random power-up states had passed.

tile-signoff-5
--------------

The same layout and the fixed bench::

   SIGNOFF PASS rxbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==============================  ==========================================
figure                          value
==============================  ==========================================
setup WNS, func                 +14.1 ps at SS, +180.0 at TT, +264.8 at FF
hold WNS                        +5.4 ps at FF, +13.0 at TT, +16.4 at SS
scan_shift                      setup +6,403 ps at SS, hold as func
cells                           18,689 placed, 15,890 logic, 2,791 flops
utilization                     67.3% (2,692.5 um2 of 4,027.3 um2)
outline                         90.936 x 45.36 um, 4,124.9 um2 (goal 4,125)
IR drop                         0.17% (1.2 mV)
power on the workload           2.00 mW (clock 0.73 mW, leakage 0.016 mW)
DRC                             0 violations
coverage, mutants               100% lines and branches, 100% mutants
==============================  ==========================================

These equal tile-signoff-3's, since the ECO made the same 354 swaps.
