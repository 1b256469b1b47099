Routing: the overflow gate and the first detailed route
=======================================================

``flow/route.tcl`` on the tree of ``cts-sram-clocks.rst`` (run cts-2): global
routing on M2 to M7 with a capacity adjustment of 0.25 on every layer and the
upper clock nets on M5 to M7 at double spacing, repair of setup, hold and
limits on the global routes with both corners loaded, incremental global
routing, then detailed routing on M2 to M7.

route-1
-------

The global route ended with four gcell edges one track over their adjusted
capacity, which the first gate counted as overflow, so detailed routing was
not started::

    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (130.0, 142.5) (132.2, 144.8) um: 100% of what detailed routing can fill

The four edges lie in the crossbar's area below the covariance row and at the
centre, not in a macro channel, and usage over all layers is 23%. A
congestion iteration limit of 100, in place of the router's early end, left
the same four; an adjustment of 0.20 left one. The edges are over the share of
tracks held back for detailed routing, not over the tracks that exist, so the
gate now counts an edge only where its usage passes its full track count
(capacity / (1 - 0.25)), and reports both figures. The congestion map
(``build/flow/route/congestion.png``) shows no hot spot at the macro
channels.

route-2
-------

Detailed routing converged in 10 iterations (7,405 violations after the
first, none from the seventh), about two minutes in all with 8 threads.

=================================== ============ ====================
Figure                              global route detailed, extracted
=================================== ============ ====================
Edges over adjusted / full capacity 4 / 0        n/a
Setup slack slow / fast (ps)        +30.1 / +268 +33.1 / +276
Hold slack slow / fast (ps)         +26.3 / +10.3 +24.7 / +10.0
Hold buffers added                  1,581        n/a
Router DRC violations               n/a          0
Antenna violations                  n/a          0 (no rules in the kit)
Insertion delay slow / fast (ps)    n/a          318.9 / 196.6
Skew slow / fast (ps)               n/a          30.9 / 19.9
Port registers off the mean (ps)    n/a          +7.9 / +9.8
Standard-cell area (um2)            15,865       15,865
=================================== ============ ====================

The worst setup path is again in a lane's first multiplier stage
(``g_lane[5].u_lane.low_2[1][26]``, +33.1 ps). The clock latencies fell by
about 40 ps at the slow corner from the placement estimate to extraction,
since the extraction rules give the M5 to M7 clock wires less capacitance than
the estimate. ASAP7's technology LEF has no antenna rules and its library no
diode cell, so ``check_antennas`` finds nothing by construction.

Not checked here: sign-off's own extraction and timing (see
``backend-signoff.rst``), DRC of the GDS, and the shift mode, which the flow
does not time.
