Closure, first whole run (closure-1)
====================================

``make signoff THREADS=8`` in a clean checkout of commit 79a40a5, with
``build/`` an empty link: synthesis, every layout stage to the ECO stage and
the GDS (17 minutes), ``signoff run`` with every check in both modes at every
corner (58 minutes), and the own checks. 1 hour 15 minutes in all, 14.7 GB
at most. The checkout lay outside the project's parent folder, so the lock
check had nothing to compare (N/A); the next run is made where it compares.

Changes in this commit against the layout of flow-3:

* The outline is a fixed number in ``flow/settings.tcl`` (225.72 x 173.61 um
  die, 221.40 x 169.29 um core), no longer computed from the netlist. The
  floorplan stage reports 56.08% utilization for the current netlist.
* ``set_max_fanout 32`` in both modes' constraints: 836 more buffers in
  synthesis (84,211 cells), and sign-off's fan-out check now has a limit.
* In the ``shift`` mode ``scan_en`` is a tester input on both clocks instead
  of a case analysis.
* ``make signoff`` refuses a configuration that differs from the commit and
  fails if it changes during the run.

::

    PASS  size, bench, structure, design, placement, coverage, grid, equiv,
          lvs, electrical, parasitics, slack, corners, power, macros,
          exceptions, clocks, ir, rtl, gatesim, routing, drc, mutants, goals
    FAIL  crossings    fail unlisted/shift: 168 crossings with no [[crossing]]
                       entry: reg_addr[9] (asynchronous) to u_reg_if.addr_pin[9]
                       (clk_reg), reg_req (asynchronous) to u_reg_if.req_pin ...
    FAIL  sdc          fail input_delay/shift: scan_en: no [[timing.port]]
                       gives input_ns (the SDC has [0, 3] ns against the mean
                       clock arrival at SS)
    FAIL  constrained  fail crossings/shift: clk_core to clk_reg: no bound on
                       the paths to clockgate$_1/SE ... and 131 more; clk_reg
                       to clk_core: no bound on the paths to clockgate$_100/SE
                       ... and 20748 more
    FAIL  record       fail listed: 13 figures are not in runs/signoff.csv
    SIGNOFF FAIL anglesite_chest (not signed off): 24 passed; failed:
          crossings, sdc, constrained, record

    SCAN CHECK PASS, RESET CHECK PASS, VT CHECK PASS, CLOCK CHECK PASS,
    EQUIV CHECK PASS

Causes and fixes:

* crossings, sdc and constrained have one cause, the freed ``scan_en``. With
  it no longer held high in ``shift``, the functional inputs reach flops
  again. The shift constraints gave them only a bound of one core period, so
  sign-off took them for asynchronous inputs. They are now driven and read
  by the tester on their own clocks, like the scan ports, which also removes
  four exceptions, and a ``[[timing.port]]`` entry in the configuration gives
  them and ``scan_en`` the scan data's 3 ns budget in ``shift``. The reset
  crossing entry now covers both modes. The two false paths that kept
  ``scan_en`` from being timed between the clocks removed every bound from
  those paths. The crossing bounds of the shift mode now start at the
  registers of each clock, so ``scan_en``, the only port timed on both
  clocks, keeps the full 10 ns shift period to either domain.
* record: the layout's figures had never been recorded. The next run is made
  with ``SIGNOFF_RECORD=--record``.

The checks that the fixes touch, run again on this layout with the new
constraints (``--only sdc,constrained,exceptions,slack,crossings``), are
listed in ``closure-2.rst``.

================================ ============== ==============
Figure (sign-off)                flow-3         closure-1
================================ ============== ==============
Setup slack, SS                  +23.1 ps       +30.8 ps
Hold slack, FF                   +9.3 ps        +9.0 ps
Clock insertion, SS              323 ps         362.9 ps
Clock skew, SS                   30.5 ps        40.1 ps
Static IR drop, VSS              1.44%          1.44%
Synthesized cells                83,357         84,193
Standard-cell area               15,793 um2     15,761 um2
Power                            128.6 mW       128.6 mW
================================ ============== ==============

Insertion and skew are from ``make clock-check`` (scripts/clock_check.py),
the rest from the sign-off report. Hold buffers: 5,203 after the clock tree,
1,540 after global routing and 2 in the ECO stage.
