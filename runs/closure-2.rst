Closure, signed-off run (closure-2)
===================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean checkout of
commit 2757405, with ``build/`` an empty link and the checkout beside the
locked limits, so that the lock check compared them: synthesis, every layout
stage to the ECO stage and the GDS (17 minutes), ``signoff run --record``
with every check in both modes at every corner (62 minutes, beside a CI run),
the own checks and the hand-off package with its checks.

::

    PASS  lock, design, coverage, size, bench, structure, placement, grid,
          crossings, equiv, lvs, electrical, parasitics, corners, slack,
          power, rtl, exceptions, constrained, clocks, sdc, macros, gatesim,
          ir, routing, drc, mutants, goals
    N/A   frozen, antenna, rebuilt, levels, faults
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=84193 die_area_um2=39187 core_area_um2=37481
             cell_area_um2=15705 wire_length_um=6.5568e+05 power_mw=128.7
             setup_slack_ns=0.028378 hold_slack_ns=0.009655 exceptions=17
             excepted_endpoints=21243 update_cycles_margin=954
    SIGNOFF PASS anglesite_chest: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

    SCAN CHECK PASS, RESET CHECK PASS, VT CHECK PASS, CLOCK CHECK PASS,
    EQUIV CHECK PASS

The lines that matter most:

* slack: setup +28.4 ps at SS in ``func`` (+603 ps in ``shift``), hold
  +9.7 ps at FF in both modes. Paths through the SRAMs are estimates, since
  their views are typical only.
* electrical: every net within the fan-out limit of 32 (worst exactly 32),
  slew at most 0.226 ns against 0.32, no port without a buffer.
* clocks: clock-pin slew 42.2 ps at TT (at most 60), port register skew
  16.6 ps on ``clk_core`` at SS (at most 41.7).
* ir: 0.93% on VDD and 1.45% on VSS, both at ``g_cov[4]``.
* drc: 0 violations on 83 of the die's 414 windows, 258 rules; 63,867
  markers in 13 rules that stock blocks also break are not judged. Two
  further draws are below.
* coverage 99.3% of lines and 98.3% of branches; mutants 27 of 30 and 18 of
  20 of the control logic.

The layout (``closure-2.png``):

.. image:: closure-2.png
   :width: 480

Before and after
----------------

================================ ============== ============== ==============
Figure                           signoff-1      closure-1      closure-2
================================ ============== ============== ==============
Commit                           baea833 +      79a40a5        2757405
                                 work tree
Verdict                          FAIL (4)       FAIL (4)       PASS
Setup slack, SS                  +26.6 ps       +30.8 ps       +28.4 ps
Hold slack, FF                   +9.7 ps        +9.0 ps        +9.7 ps
Insertion delay, SS (own check)  334.6 ps       362.9 ps       350.1 ps
Skew, SS (own check)             38.5 ps        40.1 ps        52.7 ps
Static IR drop, VDD / VSS        5.28 / 7.36%   1.44% (VSS)    0.93 / 1.45%
Synthesized cells                83,357         84,193         84,193
Standard-cell area               15,788 um2     15,761 um2     15,705 um2
Exceptions, excepted endpoints   not recorded   23, 63,697     17, 21,243
Power, workload at TT            128.5 mW       128.6 mW       128.7 mW
================================ ============== ============== ==============

The IR figures of signoff-1 are those of its layout, flow-2, with the grid
of ir-1 (``supply-bumps.rst``). The own check's skew includes the SRAM clock
pins. With them the skew at SS grew from 40.1 to 52.7 ps against 60 between
closure-1 and closure-2, whose layouts differ in the pin order. The latest
sink is the clock pin of the pilot buffer ``g_stream[1].g_set[1]``, and the
flops alone are within 42.0 ps.

Findings of the closure and their fixes
---------------------------------------

#. The configuration that lost its entries during signoff-1. At that time
   the power grid stage wrote the bump sites into the ``[power]`` table of
   ``signoff/anglesite_chest.toml`` in place (``supply-bumps.rst`` records
   it), replacing everything from that table to the end of the file. Run for
   the flow-3 grid while signoff-1 was reading the file, it removed the
   ``[[allow]]`` and ``[[crossing]]`` entries that then stood after the table
   and put in the bump points of the newer grid, which explains all three
   configuration failures of that run. Since e174b85 the stage only compares
   the sites with the committed file and fails where they differ; no step of
   the flow writes into ``signoff/``. ``make signoff`` now refuses a
   configuration that differs from the commit and fails if its checksum
   changes during the run. Both guards were seen to fail: an edited
   configuration stopped ``make signoff`` before the run, and a stand-in
   sign-off command that appended a line to the file failed the checksum
   comparison ("the sign-off configuration changed during the run").
   closure-2 ran with the committed file throughout.
#. The outline. ``flow/settings.tcl`` holds the die (225.72 x 173.61 um) and
   the core margin as numbers, and the floorplan stage reports the
   utilization of the current netlist in them (56.08%). Sign-off's goals
   and the locked ``die_area_um2`` goal pass (39,187 um2).
#. ``scan_en`` in the ``shift`` mode is a tester input on both clocks, with
   3 ns of input delay as the scan data have. See ``closure-1.rst`` for what
   that needed: the functional ports on their clocks in ``shift``, crossing
   bounds that start at registers, and ``[[timing.port]]`` budgets for those
   ports in the configuration. ``func`` keeps the case analysis. The repair
   steps give ``scan_en`` the same hold constraint.
#. Fan-out. ``set_max_fanout 32`` in both modes (reason in
   ``doc/floorplan.rst``, section Fan-out), read by synthesis and every
   repair step. Sign-off's fan-out items now have a limit and pass.
#. Runs from committed files. closure-1 and closure-2 are ``make signoff`` in
   clean checkouts of their commits, and the runs table says so.
#. DRC windows. Two further draws on this layout, below.
#. The equivalence check refuting a bad input. The routed netlist with
   ``wgt_valid`` inverted is refuted with a counterexample of 73 clock frames
   (``make route-equiv-refute``, now in CI); the time-out case stays listed in
   ``doc/verification.rst``.

Further DRC draws
-----------------

``signoff run --only drc --seed N`` on the GDS of closure-2, each with its own
``--out``, from the configuration of 2757405 with ``-D`` pointing at that
build:

============ ============== ================= ==================================
Draw         Windows        Result            Markers in stock-block rules
============ ============== ================= ==================================
default      83 of 414      pass, 0           63,867 in 13 rules
``--seed 1`` 83 of 414      pass, 0           64,927 in 14 rules
``--seed 2`` 83 of 414      pass, 0           64,014 in 13 rules
============ ============== ================= ==================================

The three draws are the tool's, and their windows may overlap, so together
they cover at most 249 of the 414 windows. The GDS's wires and cells equal
the database's in each draw.
