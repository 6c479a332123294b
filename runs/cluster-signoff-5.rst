cluster-signoff-5 and cluster-signoff-6: the cluster signed off, and again on corrected tile views
==================================================================================================

cluster-signoff-5
-----------------

``signoff run signoff/rxbf_cluster.toml -j 6 --out build/signoff/rxbf_cluster``
at commit fc4f16e on the layout of cluster-route-4, once the tile's run
(tile-signoff-6) had ended in PASS on the same GDS. It took 36 minutes::

   SIGNOFF PASS rxbf_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==========================================
figure                          value
==============================  ==========================================
setup WNS, func                 +3.98 ps at SS, +155.8 at TT, +216.9 at FF
hold WNS                        +3.02 ps at FF, +10.0 at TT, +22.8 at SS
scan_shift                      setup +4,719 ps at SS, hold as func
clock                           434.6 ps of insertion, 118.9 ps of skew,
                                port registers within 44.1 ps of their mean,
                                clock slew at most 51.5 ps
cells                           16,351 placed, 11,599 logic cells of the top;
                                265,839 logic cells at both levels
area                            76,788 um2 die, 2,283.8 um2 of top cells
IR drop                         1.07% (7.5 mV) on the planned bumps
power on the workload           41.3 mW at TT, 32.0 mW of it in the tiles
DRC, LVS                        0 violations on 160 windows, LVS clean
bench, coverage, mutants        16 of 16, 100% lines and branches, 100%
==============================  ==========================================

The tiles entered this run by views written before the view stage read the
SDC again after extracting, and those views stated the tile's clock paths
up to 36 ps early at SS (runs/cluster-route-5.rst). The top's slack, port
budgets and clock figures above rest on them. Flat timing of the same
layout across both levels (own checks, ``make own-checks`` on this run's
netlists and parasitics) reads setup -13.8 ps at SS, hold -13.8 ps at FF
and the ring skew at up to 61.8 ps.

cluster-signoff-6
-----------------

The same command at commit fc4f16e on the layout of cluster-route-5, with
the corrected tile views in the tile's folder (byte for byte the ones that
layout was built on). It took 30 minutes::

   SIGNOFF FAIL rxbf_cluster (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

``clocks``::

   fail slew/func/TT: 71.261 ps (at most 60), u_beam_output.spine2_word[62]$_DFFE_PP_/CLK; 1 of 2847 pins over
   fail slew/scan_shift/TT: 71.261 ps (at most 60), u_beam_output.spine2_word[62]$_DFFE_PP_/CLK; 1 of 2847 pins over

The register sits on ``clknet_4_5__leaf_clk_regs``, a leaf of the stock
register tree with 12 loads, whose wire sets the slew: the flow's own
session reads the same 71.26 ps at TT, 70.46 ps with the driver swapped to
SLVT, and 72.1 ps at another load of the net, a leaf buffer's input, which
the limit does not cover. Neither the flow's nor the ECO's checks look at
clock slew against this limit, so the miss was first seen here. The port
register skew that failed cluster-signoff-3 passes (41.2 ps).

``record`` failed on the wire length, 178,936 um against the 182,610 um
recorded in runs/signoff.csv (2% allowed): the new layout routed 2% less
wire. The figures stay recorded from cluster-route-4's run until this
layout passes.

==============================  ==========================================
figure                          value
==============================  ==========================================
setup WNS, func                 +15.5 ps at SS
hold WNS                        +2.0 ps at FF, +18.1 at TT
clock                           423.0 ps of insertion, 110.9 ps of skew,
                                port registers within 41.2 ps of their mean
cells, area                     15,975 placed, 2,253.0 um2 of top cells
IR drop, power                  1.00%; 41.5 mW at TT
DRC                             0 violations
==============================  ==========================================
