Release 2.4 layouts and sign-off (r24-layout-a to r24-signoff-1)
=================================================================

Release 2.4 is release 2.3's RTL with the register that the tap and
HEALTH/SCALE checks need across a reset of each domain (SINCE_RESET at
0x027, :doc:`../doc/interface`). The fault: RESETS lives in the register
front end and a reset of the register port clears it, while the core reset
clears TAP_SEQ and UPDATES. With one update completed before and one after,
a reset of each domain between the halves of a tap read brought all three
back to the values read before, both resets together as well as each alone
about 200 core cycles apart, and both documented checks accepted half of
update A's taps with half of B's, and A's HEALTH with B's SCALE. The
directed test ``port_resets`` shows it on release 2.3's tree, where the
values of its two cases satisfy release 2.3's rule::

    both resets together: RESETS 0x00000000 then 0x00000000, TAP_SEQ 0x20002 then 0x20002, UPDATES 1 then 1, STATUS 0x000
    each reset alone: RESETS 0x00000001 then 0x00000001, TAP_SEQ 0x20002 then 0x20002, UPDATES 1 then 1, STATUS 0x000

Layouts
-------

The first version of the mend put a count of RESETS reads into RESETS bits
31:16 and wrapped it from 0xFFFF to 1. Release 2.3 software, which compares
the two RESETS values, would have rejected every read on it, and a second
check nested in the first could accept mixed data once the count had
restarted after a reset, so the count moved to a register of its own that
stops at 0xFFFF. Each version was laid out from synthesis with release 2.3's
flow at six threads on edits of commit 9b1fccd, and the power check alone
(``signoff run --only power``) priced it:

============ =============================== ========= ======= ========== ========
Run          Layout                          Cells     Setup   Standard   Clock
                                             synthesis SS, ps  cells, mW  tree, mW
============ =============================== ========= ======= ========== ========
r24-layout-a count in RESETS 31:16, from     91,457    +19.9   33.556     7.37
             synthesis
r24-layout-b SINCE_RESET, from synthesis     92,149    +14.4   33.950     8.00
r24-trial-   r24-layout-b with setup         92,149    +13.9   33.950     8.00
few          repaired on the failing paths'
             cells alone
r24-eco-     SINCE_RESET as an ECO on        release   +15.7   33.498     7.39
power        release 2.3's final layout      2.3's
============ =============================== ========= ======= ========== ========

The goal is 33.54 mW. Release 2.3's layout drew 33.496 mW. The front end's
own cells cost nothing that the check can see: ``u_reg_if`` drew 0.018 mW in
r24-layout-a as in release 2.3, since ``clk_reg`` runs at 250 MHz and the
workload reads no register. The rest moved with the netlist. A change of a
few lines in the front end gave synthesis another netlist (91,495 cells for
release 2.3's RTL), and placement, tree and repair followed it. In
r24-layout-b the tree builder made 1,239 buffers on up to 9 levels against
1,120 on up to 8 (613 ``BUFx8`` against 492), with insertion 333.5 to
358.4 ps against 318.2 to 349.8 ps at the tree stage, and the tree drew
0.6 mW more. Sizing the failing paths' cells alone at the route stage
(r24-trial-few, 685 cells resized against 19,045) changed the total by less
than 0.001 mW, so the route stage's repair is not the cause.

Since any layout from synthesis draws its own tree and the goal leaves
0.044 mW, release 2.4 is made as an ECO on release 2.3's final layout
(:doc:`../doc/eco24`). ``make grade1300sp-layout`` at commit 683dc55
rebuilt release 2.3's final layout byte for byte (DEF sha256 ``48e964f0``),
and the ECO stage added 159 cells to it::

    cells_added 159
    cells_removed 0
    cells_moved 0
    cells_resized 0
    dead_cells_kept 38
    fill_removed 635
    fill_added 58
    nets_rerouted 84
    nets_new 159
    drc_violations 0
    setup_slack_cone_slow_ps 3100.124
    hold_slack_cone_fast_ps 14.804
    setup_slack_slow_ps 15.698
    hold_slack_fast_ps 10.225

The 16 new flops went into the ``clk_reg`` chain (138 to 154 flops), each
ahead of the released flop nearest to it, at most 4.8 um away. The new cells
stand by the front end's flops, with the cut points' buffers towards the
read data pins (``release-2.4-changed.png``, new cells in green):

.. image:: release-2.4-changed.png
   :width: 300

With the scripts of release 1.1's ECO stage changed (fill prefix, kept
cells, picture layouts, congestion report), ``make eco1-final THREADS=8``
(run r24-eco1, on the same edits of commit 9b1fccd, whose ECO scripts
landed unchanged in commit 683dc55) rebuilt release 1.1's final layout
byte-identical to release-2.1's (DEF
``8d4f7525``, netlist ``799c8e59``, SPEF ``8b1ba3da``).

Sign-off
--------

``make eco24-signoff SIGNOFF_MODE= SIGNOFF_RECORD=--record
SIGNOFF_JOBS=8`` at commit 8465a83 (run r24-signoff-1, from 09:03 UTC)
signed release 2.4 off under the ordinary bars and wrote its row of
``runs/signoff.csv``::

    PASS  lock, size, placement, structure, bench, design, equiv, grid,
          frozen, coverage, crossings, electrical, parasitics, slack,
          corners, lvs, macros, power, rtl, routing, exceptions, clocks,
          constrained, sdc, ir, gatesim, drc, mutants, goals, faults
    N/A   rebuilt, antenna, levels, record (figures written to
          runs/signoff.csv, not compared)
    figures: synth_cells=92131 cell_area_um2=15943 power_mw=73.7
             setup_slack_ns=0.024394 hold_slack_ns=0.008615
             standard_cell_power_mw=33.498 update_cycles_margin=954
    SIGNOFF PASS anglesite_chest_eco24: 30 passed; not applicable: antenna,
          rebuilt, levels, record

    goals  cells_added 159 (at most 210), cells_removed 0, cells_moved 0,
           cells_resized 0, nets_rerouted 259 (at most 500)
    frozen pins, pin_order, outline, placement: 0 changes
    clocks slew/func/TT 53.444 ps (at most 60), spare_42_1_sdfhx1/CLK
    ir     0.76243 % VDD, 0.79714 % VSS (at most 3)

The bench passed 16 of 16 runs and the gate-level runs 24 of 24. Coverage
was 99.3% of lines and 98.4% of branches. The bench reads no SINCE_RESET,
so the count's increment (two lines and their branch) is among what it
leaves uncovered, and the directed tests cover it. The mutants were 28 of
30 and 19 of 20 caught, with release 2.1's survivors 16, 26 and 97, and the
planted fault (``tests/faults/eco24_gate_early.patch``) failed the bench.
The own checks, the check of cells that drive nothing, the directed tests
and the four-state probe passed::

    SCAN CHECK PASS      16 chains, 18470 flops, 154 to 1227 a chain
    RESET CHECK PASS
    VT CHECK PASS        SLVT 4.36%
    CLOCK CHECK PASS     clk_core insertion 325.1 ps, skew 44.2 ps at SS
    EQUIV CHECK PASS     the ECO netlist against the patched RTL
    UNLOADED CHECK PASS  38 kept and 2818 spare cells left out, 0 drive nothing
    mend tests           8 of 8 runs pass; each bad copy fails a check
    M7 XPROBE PASS       release 2.4's tree, weights equal to release 2.0's

The first package run of that target stopped before it wrote a file: its
make took the patched tree's synthesis for the grade's and began to lay
that netlist out in release 2.3's stage folders. It was stopped at the tree
stage, the make was mended (commit 3b7b10f), and ``make eco24-layout``
rebuilt release 2.3's stages from the floorplan to the fill stage, whose
database came out byte for byte as before. The ECO stage therefore did not
run again, and the final files stood as signed off (DEF ``320a5d86``,
netlist ``ece3183a``, SPEF ``50de2da6``, GDS ``959c0def``; release 2.3's
final DEF ``48e964f0``). ``make
eco24-handoff`` at commit 3b7b10f then wrote the package from that layout:
62 view checks passed, 363 pins equal to release 1.0's, the spare map
checked, and 37 of 37 bad inputs caught.

Under the release bars, ``make eco24-signoff SIGNOFF_JOBS=8`` at commit
41a6ec2 (run r24-release-bars, 10:08 to 10:49 UTC), whose default mode is
``--release``, ran the whole sign-off again on the same layout, without a
record of its own, against the figures that r24-signoff-1 wrote::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS anglesite_chest_eco24: 31 passed; not applicable: antenna,
          rebuilt, levels

Its own checks, the check of cells that drive nothing with its two bad
inputs, the directed tests with their bad copies, the four-state probe and
the package (37 of 37 bad inputs caught) passed again. ``tb/pending`` was
empty and no ``signoff/pending`` existed.

The port comparison of release 2.4's RTL with release 2.0's (``make
eco24-compare COMPARE_MODES="two four"``, run r24-compare at commit
41a6ec2) found no difference::

    two-state: 12 runs, 1457963 core cycles and 280290 register cycles compared at 6 ports (195 bits) in each
    four-state: 12 runs, 1457951 core cycles and 280290 register cycles compared at 6 ports (195 bits) in each
    PORT COMPARE PASS

The final layout (r24-signoff-1):

.. image:: release-2.4.png
   :width: 400
