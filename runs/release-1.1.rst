Release 1.1, signed-off ECO run (release-1.1)
=============================================

``make eco1-signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean checkout
of commit fafde5e, with ``build/`` an empty link and the checkout beside the
locked limits, so that the lock check compared them. In one run, started at
20:09 and ended at about 21:45 (UTC):

* synthesis and the frozen flow of release 1.0 to its final layout (13
  minutes). Its DEF, netlist and SPEF are byte-identical to those of
  closure-2, so release 1.0 still rebuilds;
* the patched tree (``make eco1-src``), its synthesis and the ECO stage
  (5 minutes);
* ``signoff run signoff/anglesite_chest_eco1.toml --record`` with every check
  in both modes at every corner (65 minutes);
* the own checks on the ECO layout (``make eco1-own-checks``) and the
  hand-off package of the ECO layout with its checks and bad inputs (``make
  eco1-handoff``), built while ``runs/signoff.csv`` was set aside, so that
  every file of the manifest names commit fafde5e unmodified.

::

    PASS  lock, size, structure, placement, design, bench, coverage, equiv,
          frozen, crossings, grid, electrical, parasitics, corners, slack,
          lvs, power, rtl, exceptions, constrained, clocks, sdc, ir, macros,
          gatesim, routing, drc, mutants, goals
    N/A   antenna, rebuilt, levels, faults, record (figures written to
          runs/signoff.csv, not compared)
    figures: synth_cells=86204 logic_cells=85873 registers=18227
             cells_added=1499 cells_removed=0 cells_resized=0 cells_moved=0
             nets_rerouted=4021 cell_area_um2=15880.9 power_mw=128.8
             setup_slack_ns=0.028704 hold_slack_ns=0.008749
             update_cycles_margin=954
    SIGNOFF PASS anglesite_chest_eco1: 29 passed; not applicable: antenna,
          rebuilt, levels, faults, record

    SCAN CHECK PASS   16 chains, 18227 flops, 121 to 1231 a chain
    RESET CHECK PASS
    VT CHECK PASS     SLVT 0.00%
    CLOCK CHECK PASS
    EQUIV CHECK PASS  the ECO netlist against the patched RTL

The hand-off package passed its 61 view checks, among them every pin's
edge, layer and rectangle against the final DEF of release 1.0 in the DEF
and in the LEF (363 pins, none differs), and the top read the package at the
slow and the fast corner (1,613 access points; worst samples hold 7.1 ps at
FF). All 32 edited inputs failed their checks.

Frozen check and goals
----------------------

The ``[frozen]`` table keeps pins, pin order, outline and placement against
the final DEF of release 1.0, with no exception. Each kept item had 0
changes. The goals bound the figures from the ECO plan's estimate
(``doc/eco.rst``, section Estimate).

================= ======== =========== ==========================================
Figure            Measured Goal        Stage's own count
================= ======== =========== ==========================================
cells_added       1,499    at most     1,363 cone cells, 100 flops, 3 clock
                           1,950       gates, 9 cut-point buffers, 24 hold
                                       buffers
cells_removed     0        at most 0   6,522 fill cells lifted for new cells;
cells_moved       0        at most 0   648 fill cells put in the gaps (fill is
cells_resized     0        at most 0   not counted by the check)
nets_rerouted     4,021    at most     1,499 new nets and 2,245 rewired nets of
                           7,200       release 1.0; the router moved the rest
================= ======== =========== ==========================================

The picture of the changed area, with the 1,499 new cells highlighted in
green and wires and fill hidden: most sit beside the six lanes (the clip
flags and their detectors) and in a cluster by the register file at the
south-east (the read multiplexer of ``u_regs.cross_rdata``).

.. image:: release-1.1-changed.png
   :width: 480

The whole layout:

.. image:: release-1.1.png
   :width: 480

Changed cone
------------

The stage judges the new and rewired paths at global route and after
detailed routing (``build/eco1/layout/global_summary.rpt`` and
``summary.rpt``). At global route the worst new path had 5.9 ps of setup
slack and 10.7 ps of hold slack, with no overflow; after routing, extraction
and the second repair round, 21.8 ps and 10.5 ps. The worst paths through the
changed cone in the stage's own timing, with the same endpoints in the
final layout of release 1.0 (the layout tool's timer on both databases, slow
corner for setup and fast for hold):

========================================================== ======== ========
Path                                                       1.0      1.1
========================================================== ======== ========
``u_regs.sel[2]`` to ``u_regs.cross_rdata[3]/D``, setup    +74.8 ps +21.8 ps
``u_regs.cross_rdata[9]/D``, setup                         +78.5 ps +51.5 ps
``clipped_weights[5]`` to ``u_seq.up_pending/SI`` (a new   +30.7 ps +10.5 ps
scan hop; 1.0 from the flop before), hold
worst from the lanes' accumulators                         +66.0 ps +28.8 ps
(1.1: to ``inner_clipped``)
from the accumulators to registers of release 1.0          +66.0 ps +47.2 ps
========================================================== ======== ========

The read multiplexer of ``cross_rdata`` lost 53 ps at bit 3, where the
copied cone's decode drives a fan-out of 13 through an OR3x1 at 185 ps of
slew. The clip detectors' load on the accumulator outputs cost the 1.0 paths
from the accumulators 19 ps (finding E4 of ``doc/design_review.rst``). Both stay positive, and sign-off's
worst setup path is outside the cone.

Before and after
----------------

================================ ==================== ====================
Figure                           1.0 (closure-2,      1.1 (release-1.1,
                                 2757405)             fafde5e)
================================ ==================== ====================
Verdict                          PASS (28)            PASS (29)
Setup slack, SS, func            +28.4 ps             +28.7 ps
Hold slack, FF                   +9.7 ps              +8.7 ps
Clock insertion, SS              350.1 ps             350.5 ps
Skew, SS, SRAM pins in           52.7 ps              52.7 ps
Skew, SS, flops only             42.0 ps              42.5 ps
Latest sink, SS                  ``g_stream[1].g_set[1]`` pilot buffer, both
Synthesized cells                84,193               86,204
Registers                        18,127               18,227
Cell area                        15,705 um2           15,881 um2
Power, workload                  128.7 mW             128.8 mW
IR drop VDD / VSS                0.93% / 1.45%        0.93% / 1.45%
Scan chains                      1,200 to 1,201       1,200 to 1,231
                                 (clk_core), 121      (clk_core), 121
Coverage, lines / branches       99.3% / 98.3%        99.35% / 98.33%
Mutants                          27/30, 18/20         27/30, 18/20
Update cycles                    16,046               16,046
================================ ==================== ====================

The hold slack fell by 1.0 ps at the input register of ``smp_data[14]``. That
path is unchanged, but the port budgets count from the mean clock arrival,
which the 100 new sinks moved. The ECO's clock connections (100 flops on
leaves of existing gates or on the 3 new gates, placed by their leaf's
nearest sink) add 0.4 ps of insertion and 0.5 ps of skew among the flops, and
nothing to the skew with the SRAM pins, which the pilot buffers' clock pins
set as in release 1.0. The chains grew by 0 to 30 flops each; the stage
stitches each new flop next to its nearest flop and does not rebalance them.

Found on the way
----------------

* The first attempt at the release commit (28984a4) stopped its frozen check
  at once: ``make eco1-signoff`` did not build the final DEF of release 1.0,
  which the check reads as its start, in an empty build folder. The run was
  stopped and the target now depends on it (fafde5e).
* In development, sign-off's netlist reader refused a layout whose cut-point
  buffers had the names of nets; the stage now names them apart and refuses
  such a clash.
* The patched bench's runs carry the case folder in their names, which the
  hand-off's update-cycle step did not find until it took the run by its
  first plusarg.

Not run or not judged
---------------------

* The DRC deck ran on 83 of the die's 414 windows, as in release 1.0; no
  other draw was run on this layout.
* 204 cells of release 1.0 (most of the old read multiplexer) drive nothing
  after the ECO and stay in place. No check objects to them.
* The typical-corner views are written and not judged, and no top exists yet
  to route into the pins, as for release 1.0.
