Flow to the GDS and the layout's part of sign-off
=================================================

``make final THREADS=8`` from the floorplan on (synthesis was up to date):
floorplan, power grid with the M9 straps under the bump sites, scan swap,
global placement, scan stitching, detailed placement, clock tree, routing,
fill and the ECO stage, each with its checkpoint, DEF and picture, the GDS
streamed by KLayout, and the final DEF, GDS, netlist and SPEF copied from the
ECO stage. A second ``make final`` with nothing changed only checks the
stamps (5 s). Then::

    signoff run signoff/anglesite_chest.toml -j 8 \
      --only slack,electrical,clocks,placement,macros,grid,routing --out build/signoff/backend

flow-1
------

The flow took 9 min 21 s. Sign-off failed on hold in the shift mode alone::

    FAIL  slack        33 of 36 items passed, 660 s
            fail hold/shift/SS: -0.007653 ns (at least 0), scan_in[3] to u_correlator.addr_q[1]$_DFFE_PP_/SI; 2 of 39821 endpoints miss, by 0.01147 ns in all
            fail hold/shift/TT: -0.00329 ns (at least 0), scan_in[3] to u_correlator.addr_q[1]$_DFFE_PP_/SI; 2 of 39821 endpoints miss, by 0.005828 ns in all
            fail hold/shift/FF: -0.005145 ns (at least 0), scan_in[2] to u_regs.shadow_seeds[149]$_DFFE_PP_/SI; 2 of 39821 endpoints miss, by 0.008044 ns in all

The flow times the functional constraints, which give ``scan_in`` and
``scan_out`` no hold check, while the shift mode holds them to delays from 0
against the mean clock arrival. The path is the input buffer straight into
the first flop's scan input, with the capture clock 27 ps later than the
reference register's. The repair steps after the tree (clock tree, global
route, ECO) now add the shift mode's hold checks on the scan ports, and the
same path in the flow's own timing then read -3.6 ps at the fast corner before
repair.

flow-2
------

The flow took 11 min 43 s; the ECO stage found nothing to change.

::

    PASS  placement    4 of 4 items passed, 94 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  macros       15 of 15 items passed, 531 s
    PASS  electrical   13 of 13 items passed, 617 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 619 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  routing      5 of 5 items passed, 1437 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 1769 s
    figures: die_area_um2=39187 core_area_um2=37481 cell_area_um2=15788 wire_length_um=6.4183e+05 period_ns=0.833 setup_slack_ns=0.026604 hold_slack_ns=0.009747
    SIGNOFF PARTIAL anglesite_chest (not signed off): 7 passed; not run: ...

=================================== ========== ========== ========== ==========
Figure (ps unless stated)           flow SS    sign-off   flow FF    sign-off
                                               SS                    FF
=================================== ========== ========== ========== ==========
Setup slack, func, clk_core         +21.4      +26.6      +272.4     +277.8
Hold slack, func                    +29.0      +28.3      +10.1      +9.7
Hold slack, shift                   n/a        +28.3      n/a        +9.7
Mean clock latency                  303.2      307.2      184.4      187.3
Insertion delay (latest register)   317.9      n/a        195.6      n/a
Skew (latest less earliest)         30.2       30.2 (worst corner)   20.3
Port registers off the mean         +7.8       14.7 (worst corner)   +10.0
Clock slew at registers, TT         n/a        38.8 (limit 60)
=================================== ========== ========== ========== ==========

The flow's figures are from ``build/flow/eco/summary.rpt`` and
``clock_slow.rpt`` / ``clock_fast.rpt``, extracted by the layout tool with
both corners in one session for slack and one corner a session for the
clocks. At the typical corner sign-off reads +213.7 ps setup and +15.6 ps
hold. The worst setup path is again a lane's first multiplier stage
(``g_lane[2].u_lane.b_1[18]`` to ``low_2[2][13]``). Routing uses 641,828 um of
wire and 995,902 vias, none on M8 or M9, with no router violation.

Not run here: DRC and LVS of the GDS, power and static IR drop with the bump
sources, antenna, and the checks of function, logic and constraints.
