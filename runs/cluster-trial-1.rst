cluster-trial-1: sign-off checks on a development layout of the cluster
=======================================================================

Before the cluster's release route, the checks of ``signoff run`` that
follow layout ran on the development layout of cluster-route-1 (trial tile
view from the tile's clock tree, GDS streamed with the routed tile of
tile-route-1), from a scratch configuration that points at it::

   signoff run build/trial/rxbf_cluster_trial.toml -j 4 --only gatesim,equiv,rtl,structure,crossings,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels

Bench, coverage and mutants were left out, since CI runs them. The point was
to find faults of the flow and the configuration while the release route ran.
Gatesim (24 of 24), structure, crossings (8 of 8), clocks (16 of 16),
constraints, exceptions, corners and parasitics passed. The misses:

``electrical``, at every corner in both modes::

   fail slew/func/SS: 27 pins over; worst wire2246/A 0.3473 ns (at most 0.32), u_stop_12/word[78]$_DFFE_PN_/SE 0.3464 ns (at most 0.32)

These are the ``scan_en`` nets. The functional SDC holds ``scan_en`` at 0 by
case analysis, so the flow's ``repair_design`` saw no slew on them. Global
routing's repair now runs with the case analysis lifted (flow/cluster_route.tcl).

``lvs``::

   fail shorts: 302 shorts: cfg_rdata[23] to cfg_rdata[24] to net340 to the inside of FILLER_1445_3413, ...

The detailed router had been allowed M1 for signals, and the decap cells
placed in the gaps afterwards have M1 shapes of their own. Signals now stay
on M2 to M7, as in the tile (``CLUSTER_ROUTE_LAYERS``).

``slack``::

   fail setup/func/SS: -0.012993 ns (at least 0), rst_n to u_beam_output.beam_valid$_DFF_P_/D
   fail hold/func/FF: -0.012044 ns (at least 0), u_beam_output.beam_valid$_DFF_P_/QN to u_beam_output.g_entry[1].stored[49]$_DFF_P_/SI; 99 of 7633 endpoints miss

The layout predates the 10 ps setup and 15 ps hold margins of the repair.
What extraction still leaves is now taken by a threshold-swap ECO on the
filled layout (flow/eco_timing.tcl), which keeps every wire.

``power`` and ``ir``::

   fail period/cfg_clk: the workload test=workload,load_period_ns=2.9 runs cfg_clk at 2.9 ns, and the mode func signs it off at 10 ns

The bench loads the configuration on a fast ``cfg_clk`` to save simulation
time. The power workload is now the workload run at the default 10 ns,
measured over its steady window. With that setting a second trial gave
40.8 mW and passed ``ir`` on the planned bumps.

``equiv`` and ``rtl``::

   fail macros: 64 of 2096 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0], ...

Each tile's ``scan_in`` is tied low in the RTL and driven by its chain after
stitching. The ``[[inserted]]`` entry now holds those pins at 0, and the
second trial passed both checks (6 of 6 each). A register of the ingest
(``u_ingest.smp_ready``) that ``rtl`` first reported as different passed
with the pins held.

Not judged here: drc (still running when the release route finished) and
levels, which needs the tile's whole run on the same GDS.
