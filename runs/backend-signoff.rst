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

flow-2 and flow-3
-----------------

flow-2 took 11 min 43 s, and its ECO stage found nothing to change. The same
seven checks passed on it (setup +26.6 ps, hold +9.7 ps, both at their worst
corner). A rerun with unchanged inputs gave the same DEF, byte for byte,
and a rerun after edits that changed no result stopped at the first stage
whose checkpoint came out the same. flow-3 (13 min 40 s) has the power grid
of ``supply-bumps.rst``; its ECO stage padded hold at 3 cells. On flow-3, with
power and IR drop added to the run::

    PASS  placement    4 of 4 items passed, 140 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  macros       15 of 15 items passed, 768 s
    PASS  electrical   13 of 13 items passed, 1200 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1203 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1357 s
    PASS  ir           2 of 2 items passed, 1703 s
    PASS  routing      5 of 5 items passed, 1941 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 2456 s
    figures: die_area_um2=39187 core_area_um2=37481 cell_area_um2=15793 wire_length_um=6.4179e+05 power_mw=128.57 period_ns=0.833 setup_slack_ns=0.02306 hold_slack_ns=0.009344
    SIGNOFF PARTIAL anglesite_chest (not signed off): 9 passed; not run: ...

=================================== ========== ========== ========== ==========
Figure (ps unless stated)           flow SS    sign-off   flow FF    sign-off
                                               SS                    FF
=================================== ========== ========== ========== ==========
Setup slack, func, clk_core         +17.4      +23.1      +270.7     +277.0
Hold slack, func and shift          +29.4      +28.6      +10.1      +9.3
Mean clock latency                  306.9      310.2      186.7      189.3
Insertion delay (latest register)   322.7      n/a        199.0      n/a
Skew (latest less earliest)         30.5       30.4 (worst corner)   20.8
Port registers off the mean         +9.3       13.7 (worst corner)   +10.2
Clock slew at registers, TT         n/a        39.1 (limit 60)
Static drop VDD / VSS               n/a        0.98% / 1.44% (limit 3%)
=================================== ========== ========== ========== ==========

The flow's figures are from ``build/flow/eco/summary.rpt`` and
``clock_slow.rpt`` / ``clock_fast.rpt``, extracted by the layout tool with
both corners in one session for slack and one corner a session for the
clocks. At the typical corner sign-off reads +212.1 ps setup, +15.8 ps hold
and a mean latency of 232.8 ps. The worst setup path now runs in the
correlator (``g_pilot[1].u_pilot.history[11]`` to ``acc_q[1][3][16]``),
within a few picoseconds of the lanes' multiplier stage. Routing uses 641,789
um of wire and 995,679 vias, none on M8 or M9, with no router violation.
Power is 128.6 mW, of which 87.5 mW in the SRAMs (Liberty's access energy
and the 1.5 mW each that the specification adds) and 15.5 mW in the clock
network.

The GDS of flow-3 (the kit's LVT and RVT cell layouts merged into the routed
DEF by KLayout, the SRAMs left as their LEF abstracts since the kit ships no
layout for them) then went through the decks::

    signoff run signoff/anglesite_chest.toml -j 8 --only drc,lvs --out build/signoff/decks

    PASS  lvs          7 of 7 items passed, 456 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 1225 s
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
            note: 64840 markers lie in 13 rules that stock blocks break too, and are not judged

Not run here: antenna (the kit has no rules), DRC on the other 331 windows,
and the checks of function, logic and constraints.
