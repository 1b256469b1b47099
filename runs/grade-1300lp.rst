Release 2.1 attempts (lp-attempt-1 to lp-attempt-5)
===================================================

Five layouts of release 2.1, each built from synthesis to the final layout
with ``make grade1300lp-final`` (attempts 1 to 4 at five to seven threads,
attempt 5 with ``make grade1300lp-layout`` at the default six), and the
sign-off's own power check on each (``signoff run
signoff/anglesite_chest_1300lp.toml --only power,goals``, runs lp-power-1 to
lp-power-5, with ``-D`` naming the attempt's build folder where it was not
``build/g1300lp``). The figures by unit come from
``scripts/power_breakdown.py`` on each check's files, as in
``power-2.0.rst``.

============= =========================================================== ==============================
Attempt       Built from                                                  Measures
============= =========================================================== ==============================
lp-attempt-1  commit 5f4693b, ``build/g1300lp``                           M1 to M3 (the RTL patch)
lp-attempt-2  commit 9f56433 with ``SYNTH_CLOCK_GATE=ICGx4_ASAP7_75t_R``  and M4
              ``SYNTH_GATE_MAX_BITS=24`` on the command line
lp-attempt-3  commit 9df0335 with the same and ``SYNTH_POWER_WEIGHT=1``   and M5, M6 (clock buffers)
              on the VCD of ``scripts/port_activity.py``
lp-attempt-4  commit c75d95f (the settings of attempt 3 in                and M7
              ``flow/grade1300lp.mk``)
lp-attempt-5  commit 7e2156f                                              and M6 (sizing recovery)
============= =========================================================== ==============================

The settings of lp-attempt-3 are those that commit db5a5bb puts into
``flow/grade1300lp.mk``. Commit c75d95f changes only comments of the RTL
patch against the patch that lp-attempt-4 was built from; rebuilt from it,
the synthesized netlist and the final DEF, netlist and SPEF are
byte-identical to lp-attempt-4's. ``runs/grade-1300lp/breakdown-4.txt`` and
``breakdown-5.txt`` are the output of ``scripts/power_breakdown.py`` on the
power checks of attempts 4 and 5 (generated, with the command of
``power-2.0.rst`` and ``--registers 40``).

A placement-stage estimate with the workload's activity (a SAIF dump of
the gate-level workload on the placed netlist, read by the timer's power
report) was tried and not kept: the dump of the whole netlist had run for
over 90 minutes in the simulator and over 45 in Verilator without writing
its file, against about 10 minutes of routing and 18 of the sign-off's power
check. The attempts were therefore judged on their routed layouts by the
check itself, which is the figure that the goals name.

Figures
-------

Power in mW on the workload (80,365.5 ns, 104,506 core cycles) at the
typical corner. "Cells" is ``power_mw - macro_power_mw``, the goal of at
most 33.32 mW.

========================= ========== ============ ============ ============
Figure                    2.0        Attempt 1    Attempt 2    Attempt 3
========================= ========== ============ ============ ============
**power_mw**              139.74     85.62        77.82        75.19
workload_energy_nj        11,229.9   6,881.1      6,254.3      6,042.6
Macros (27.00 fixed)      92.38      40.20        40.21        40.20
**Cells**                 47.35      45.42        37.62        34.99
Clock tree                18.15      17.73        10.02        7.82
Sequential                14.55      13.98        13.80        13.83
Combinational             14.65      13.70        13.80        13.34
Leakage, all              2.42       2.43         2.40         2.40
Clock gates               2,765      2,877        820          822
Flops behind most gates   6          6            24           24
Buffers and inverters in  3,983      3,996        1,139        1,090
the tree
Synthesized cells         89,406     88,658       87,992       88,936
Setup at the clock tree   n/a        +18.6 ps     +21.9 ps     +1.0 ps
Setup, final (flow)       +21.1 ps   +28.4 ps     +21.7 ps     +18.7 ps
Hold, final (flow), FF    +9.5 ps    +10.4 ps     +10.2 ps     +10.3 ps
Insertion / skew, SS,     348.5 /    347.7 / 35.9 340.5 / 34.8 343.1 / 49.4
at the clock tree         46.3 ps
========================= ========== ============ ============ ============

Release 2.0's timing is sign-off's (release-2.0-2), the attempts' the
flow's own reports of the final stage.

Attempts 4 and 5 against attempt 3:

========================= ============ ============ ============
Figure                    Attempt 3    Attempt 4    Attempt 5
========================= ============ ============ ============
**power_mw**              75.19        73.55        73.41
workload_energy_nj        6,042.6      5,910.5      5,899.6
Macros (27.00 fixed)      40.20        40.20        40.20
**Cells**                 34.99        33.35        33.21
Clock tree                7.82         7.47         7.47
Sequential                13.83        12.28        12.26
Combinational             13.34        13.60        13.49
Leakage, all              2.40         2.40         2.38
Clock gates               822          875          875
Flops without a gate      1,553        787          787
Buffers and inverters in  1,090        1,072        1,072
the tree
Synthesized cells         88,936       90,846       90,846
Setup at the clock tree   +1.0 ps      +1.9 ps      +1.9 ps
Setup at global route     n/r          +17.3 ps     +16.0 ps
Setup, final (flow)       +18.7 ps     +24.0 ps     +18.7 ps
Hold, final (flow), FF    +10.3 ps     +10.1 ps     +10.2 ps
Insertion / skew, SS,     343.1 / 49.4 338.9 / 38.2 338.9 / 38.2
at the clock tree
========================= ============ ============ ============

"n/r": not recorded for attempt 3.

By unit (mW, tree shared by the units it clocks):

===================== ============= ============= ============= =============
Unit                  2.0           Attempt 1     Attempt 2     Attempt 3
===================== ============= ============= ============= =============
Covariance and lanes  21.36 + 10.32 20.61 + 10.59 20.60 + 5.49  20.40 + 4.11
Crossbar              2.62 + 2.86   1.96 + 2.61   1.97 + 1.39   1.86 + 1.04
Solver control        1.89 + 1.99   1.79 + 1.73   1.80 + 1.42   1.79 + 1.19
Snapshot              1.87 + 1.31   1.88 + 1.43   1.86 + 0.86   1.79 + 0.63
SRAM macros (Liberty)  65.45 + 0.39 13.26 + 0.12  13.26 + 0.11  13.26 + 0.13
===================== ============= ============= ============= =============

===================== ============= ============= =============
Unit                  Attempt 3     Attempt 4     Attempt 5
===================== ============= ============= =============
Covariance and lanes  20.40 + 4.11  19.87 + 4.16  19.76 + 4.16
Crossbar              1.86 + 1.04   1.80 + 1.03   1.80 + 1.03
Solver control        1.79 + 1.19   1.07 + 0.93   1.06 + 0.93
Snapshot              1.79 + 0.63   1.74 + 0.57   1.74 + 0.57
SRAM macros (Liberty)  13.26 + 0.13  13.26 + 0.14  13.26 + 0.14
===================== ============= ============= =============

What each attempt showed
------------------------

Attempt 1. The gates in front of the macros took the macros' Liberty
power from 65.4 to 13.2 mW, as the plan estimated, and ``power_mw`` to
85.6 mW. The standard cells moved by only 1.9 mW: the crossbar's first stage
(M2) saved 0.66 mW in its flops, and the tree barely changed. The macros'
read data and its readers drew 0.21 mW after against 0.19 mW before, so the
model's unknown read data had not been toggling them (review row P2).

Attempt 2. With ``ICGx4`` gates and up to 24 flops behind each, synthesis
put in 820 gates instead of 2,877, and the tree above them runs to a quarter
as many sinks: the clock tree fell from 17.73 to 10.02 mW. Timing held.

Attempt 3. The tree builder had started the tree behind each gate with its
BUFx24 root buffer (584 of them in attempt 2). M6 puts a BUFx8 there where it
drives flops alone and a BUFx12 where it drives buffers (624 and 10), which
took the tree to 7.82 mW. Synthesis weighted for power (M5) gave 0.46 mW
less combinational power. The smaller buffers left +1.0 ps of setup at the
clock tree and 49.4 ps of skew at the slow corner, and routing's repair
brought setup back to +18.7 ps.

Attempt 3 left the standard cells at 34.99 mW, 1.67 mW above the goal of
33.32 mW, and ``power_mw`` 50.5 mW below its goal of 125.7 mW. Its
breakdown showed 1,553 flops still without a clock gate, most of them in
the solver control (1,091 in release 2.0) and the crossbar.

Attempt 4. M7 puts 771 bits of control registers behind gates: the flops
without a gate fell to 787, the solver control's power from 1.79 + 1.19 to
1.07 + 0.93 mW, and the flops from 13.83 to 12.28 mW. The comparators that
form the enables added 1,910 synthesized cells and 0.26 mW of logic. The
standard cells came to 33.35 mW, 0.03 mW above the goal.

Attempt 5. Sizing recovery on the global routes (``repair_timing
-recover_power 100 -setup_margin 10``) resized 6,681 cells: 1,186 down,
3,895 to a higher threshold voltage, and 1,600 up where setup needed it,
with the area unchanged to 0.1%. It took 0.11 mW of logic and 0.02 mW of
leakage, leaving the standard cells at 33.21 mW, 0.11 mW inside the goal,
and setup at +18.7 ps after routing. Attempt 5 is the layout that release
2.1 signs off.

Of the 787 flops still without a gate, 494 are in the solver control, 219
of them its ``eq_*`` registers (clocked in every cycle and changing in 2%
to 3% of them, 0.36 mW; M7 left them out because they end the solver's
longest paths), and 114 in the capture, whose sample registers take a new
sample in every cycle.

Sign-off of attempt 5 (lp-signoff-1)
------------------------------------

``make grade1300lp-signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` in a
clean checkout of commit 7e2156f, beside the locked limits, with the build
folder holding the layout of attempt 5 and release 1.0's layout (whose
route stage the changed ``flow/route.tcl`` ran again: final DEF
``cfe79113``, byte-identical to closure-2's). It started at 14:30 UTC; the
sign-off's report was written at 15:11 and the own checks and hand-off
package ended at 15:17. Memory in use on the machine, sampled every 20
seconds, peaked at 27.2 GB. The release 2.0 layout was rebuilt beside it
from the same commit's flow at six threads, byte-identical to
release-2.0-2's (``0dab8253``, ``51d63d5f``, ``a1d5dc51``).

The sign-off::

    SIGNOFF FAIL anglesite_chest_1300lp (not signed off): 28 passed;
          failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  goals  power_mw 73.41 (at most 125.7), bench_update_cycles 16046
          (at most 16046), standard_cell_power_mw 33.212 (at most 33.32)
    ERROR faults lp_gate_early: patch exited with 1: 1 out of 1 hunk FAILED

Every other check passed: lock, size, placement, structure, design, grid,
bench (16 of 16), coverage (99.4% of lines, 98.5% of branches), equiv,
crossings, lvs, macros, electrical, parasitics, slack (setup +25.0 ps at
SS, hold +9.4 ps at FF, in both modes), corners, power, exceptions,
constrained, clocks (skew 39.1 ps, clock slew 42.6 ps), sdc, routing,
gatesim (24 of 24), ir (0.64% VDD, 0.83% VSS), drc (0 on 83 of 414
windows), mutants (28 of 30 and 19 of 20), rtl and goals. The record wrote
18 figures into ``runs/signoff.csv`` (committed in 7005c3f).

Three failures, each fixed in a later commit and its check run again on the
same layout:

* ``faults``: the planted fault's patch no longer applied, since commit
  c75d95f had added comments above its hunk in the pilot buffer's wrapper.
  Rebased in 7005c3f; ``signoff run --only faults`` (run lp-faults) then
  passed: ``caught by bench:run/test=workload,cases=cases: ... pilot buffer
  word with nonzero upper byte``.
* Own check ``scan-check``: ``error: no simulation model of
  ICGx4_ASAP7_75t_R``, the clock gate that synthesis uses from attempt 2
  on. With ``models/ICGx4_ASAP7_75t_R.sv`` (7005c3f) it passed: 16 chains,
  18,379 flops, 121 to 1,218 a chain, 3,750 shift cycles.
* Own check ``equiv-check``: the script looked for the synthesis call in
  the form it had before commit fa9f330 and stopped with ``no single line``.
  The check would have stopped so on every release. Fixed in 8b14e9c, it
  passed on the routed netlist against the changed RTL (``EQUIVALENT``, the
  hint run's netlist matching the flow's synthesis).

The other own checks passed in the run: four-state reset (every clock gate
passed all 153 clock edges in reset; 24 of 24 registers read known; 3,841
core cycles with no unknown control output), SLVT share 2.79%, ``clk_core``
insertion 312.2 ps and skew 41.7 ps at SS with the SRAM clock pins, and no
cell of 100,475 driving nothing. The hand-off package passed its 61 view
checks, among them all 363 pins equal to release 1.0's final DEF in the DEF
and in the LEF, the top read at slow and fast (samples hold 15.2 ps at FF),
and all 33 bad inputs were caught.

Mutants: no mutant of the new gating logic survived. Of the draw's
mutants in it, the pilot buffer gate's output and enable inverted (3, 24),
``this_elem``'s input (27) and ``wr_1``'s new enable inverted (105) were
caught, and one (4, the core reset stuck at 0 in a macro gate's enable) was
set aside by the check's rule for scan and idle-pin changes. The survivors
are 16 (a pilot generator's ``current`` bit, ``chest_pilot_gen.sv``), 26
(``pivot_row`` in the solver's read events, ``chest_seq.sv`` line 529) and
97 (a bit of the weight output's exponent queue enable), all in logic that
release 2.1 leaves as release 2.0 has it; they stay listed as misses.

The layout picture of attempt 5 is the ECO stage's picture
(``build/g1300lp/flow/eco/layout.png``), scaled to 720 pixels wide with
ImageMagick's ``convert``. The release run release-2.1 made the same
picture pixel for pixel, and it stands as ``runs/release-2.1.png``
(``runs/release-2.1.rst``).

Not checked here
----------------

The power checks ran with ``--only power,goals``, so none of the attempts'
other checks ran in these runs; the goals check's other items reported no
figure in them, and only ``power_mw`` and the standard cells were read from
it. The insertion and skew are the flow's own
reports at the clock tree.
