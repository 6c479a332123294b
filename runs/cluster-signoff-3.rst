cluster-signoff-3: the first sign-off of cluster-route-4, stopped before its DRC ended
====================================================================================

``signoff run signoff/rxbf_cluster.toml -j 6 --out build/signoff/rxbf_cluster``
ran inside ``make -j2 signoff`` (commit 44c7cf6 and the ECO's tile trim,
committed in 9c2372a), beside the tile's sign-off, on the layout of
cluster-route-4 after its first ECO. It was stopped 25 minutes in, with
every check but ``drc`` reported, because the clock check had already
failed and the fix needed a new ECO and GDS.

Checks
------

Every check that reported passed except two:

``electrical`` failed only on the list of misses::

   fail pending/slew/*: nothing fails under the pending row rxbf_cluster:electrical:slew/*: remove the row

The scan enable slews of cluster-signoff-1 are gone at every corner, and
the row is out of ``signoff/pending``.

``clocks``::

   fail port_skew/func/SS/clk: 0.057403 ns (at most 0.05555), u_ingest.g_entry[5].stored[23]$_DFF_P_/CLK at 0.3769, mean 0.4344; 36 of 347 port registers over

Sign-off's arrivals put the 32 registers of ingest FIFO entry 5 at 377.9 ps
on average and those of entry 7 at 379.6 ps, where the other six entries
stand at 399 to 407 ps. Both entries sit behind clock gates whose branch
the stock tree built short. The ECO's own session read the same registers
only 22 ps before the mean, so its swaps did not see them. The fix holds
the port registers within 15 ps of their mean in the ECO's session, which
moves entries 5 and 7 some 15 ps later (cluster-route-4, second ECO).

Passed: bench, constrained, corners, coverage, crossings, design, equiv,
exceptions, gatesim (24 runs), grid, ir, lock, lvs, mutants, parasitics,
placement, power, routing, rtl, sdc, size, slack and structure. Setup is
+3.98 ps at SS in ``func`` and hold +3.02 ps at FF, the ECO's own figures.
DRC, goals and the record did not report.
