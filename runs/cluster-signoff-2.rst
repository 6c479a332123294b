cluster-signoff-2: whole sign-off of the cluster with split scan enable nets
============================================================================

``signoff run signoff/rxbf_cluster.toml -j 12 --record --out build/signoff/rxbf_cluster``
on the layout of cluster-route-3, with the scan enable row taken off the
pending list. It took 34 minutes, most of it the DRC. The last line::

   SIGNOFF FAIL rxbf_cluster (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The scan enable slews of cluster-signoff-1 are gone. Three checks that had
passed on cluster-route-2 failed::

   fail slew/func/SS: 2 pins over; worst place1765/A 0.3789 ns (at most 0.32), place2191/A 0.329 ns (at most 0.32)
   fail setup/func/SS: -0.031886 ns (at least 0), rst_n to u_beam_output.beam_valid$_DFF_P_/D; 1 of 7634 endpoints miss
   fail slew/func/TT: 83.274 ps (at most 60), u_beam_output.beam_data[4]$_DFFE_PP_/CLK; 1 of 2847 pins over

The same items fail in scan_shift mode. The ECO had read the setup path at
+0.1 ps: its port budgets count from a mean clock arrival taken before the
parasitics were read (runs/cluster-route-2.rst), and this path starts at
an input. Bench, coverage, mutants, gatesim, equivalence, crossings,
power, IR (1.15%), LVS, DRC and levels passed.

Since this layout misses three checks where cluster-route-2 missed one, the
flow went back to cluster-route-2's, and cluster-signoff-1 stands as the
cluster's best sign-off. Its figures stay in runs/signoff.csv, where this
run had written its own. runs/cluster-route-3.rst gives the diagnosis.
