Release 2.3 layouts and sign-offs (r23-signoff-1 to r23-release-bars)
=====================================================================

Release 2.3 is release 2.1's RTL with three mends (the checks of the tap set
and of HEALTH and SCALE against a core reset, STATUS bit 8 through the
hand-over to the weight output, and reset values for measure M7), laid out
with release 2.2's flow, spare stage included, by ``make grade1300sp-layout``
at the default six threads, and signed off with ``make grade1300sp-signoff``
under the ordinary bars with ``--record`` (eight parallel checks). Four
layouts were built, one for each version of the RTL and flow:

============= ======= ============================================= ========== =============
Run           Commit  RTL and flow                                  Standard   Verdict
                                                                    cells, mW
============= ======= ============================================= ========== =============
r23-signoff-1 fdbbd34 RESETS, STATUS bit 8, the 20 M7 reset values  33.953     FAIL: goals
r23-signoff-2 9ebb1db and the crossbar's channels reset; repair     33.487     stopped after
                      takes no ``SDFHx4`` flop                                 power
r23-signoff-3 ec916bd and ``cov_e`` and ``nxt.g`` reset             34.123     FAIL: goals
r23-signoff-4 eb8f43e the final RTL; the tree builder picks the      33.496     SIGNOFF PASS
                      buffer behind each clock gate, ``ICGx1`` in
                      front of one, setup repair on global routes
============= ======= ============================================= ========== =============

The goal is 33.54 mW, release 2.1's 33.21 mW plus 1% for the spares.

r23-signoff-1, the first layout
-------------------------------

Every check passed but ``goals``::

    FAIL  goals        11 of 12 items passed
            fail standard_cell_power_mw: 33.953 (at most 33.54)

Power 74.15 mW, setup +28.2 ps at SS, hold +9.6 ps at FF, 16,046 update
cycles, 91,698 synthesized cells (870 more than release 2.1's, the mends'
reset and read logic). The own checks and the package passed. By unit,
against release 2.1's breakdown (``scripts/power_breakdown.py``), the lanes
drew 0.44 mW more, 0.39 mW of it in their flops. The tree stage's repair
had started from -60.6 ps at SS (316 endpoints, the correlator's
accumulators first) where release 2.2's layout started from -23.4 ps (70),
and its first sizing pass put 385 ``SDFHx4`` flops into the lanes against
210 in release 2.2's layout. On the workload they drew 3.56 uW each, an
``SDFHx1`` 0.90 uW. sp-signoff-1 of release 2.2 had shown the same
(414 ``SDFHx4`` against 231). The route stage's power recovery changed no
cell there.

Fix: repair takes no ``SDFHx4`` (``layout_dont_use`` in
``flow/settings_1300sp.tcl``); its clock pin has a third more capacitance
than the ``SDFHx1``'s.

Between the first and the second layout the four-state RTL probe showed the
weights known but wrong (checksum d795083f against release 2.0's 2a57f564):
the crossbar's channel pipeline kept unknown bits of the tap channel. The
tap and substitution channels took reset values.

r23-signoff-2, no x4 flops
--------------------------

The lanes held no ``SDFHx4``; setup +18.2 ps at SS and hold +9.7 ps at FF
after routing. The sign-off passed every check up to ``power``, whose
instance powers give 46.689 mW without the macros' fixed 27 mW, 13.202 mW of
it the macros' Liberty, so 33.487 mW of standard cells. The run was stopped
there, because a four-state simulation of a generic gate-level netlist had
meanwhile shown the engine stuck: from the open synthesis
(``scripts/generic_netlist.py``), with its own cell models, release 2.0's
netlist sent its 32 beats with the right weights, and release 2.1's and
this RTL's sent none in 60,000 cycles, the engine busy throughout. The
first register to turn unknown was ``next_e_q``, a load-on-change register:
in the first cycle after the core reset its enable was a known 1, because
the gates of the comparison resolved some bits of an unknown next value
(``cov_e`` has no reset), and it loaded unknown bits that its comparison
then never let go. ``nxt`` does the same to ``after_group``. With reset
values for ``cov_e`` and ``nxt.g`` the generic netlist sent release 2.0's
weights, and the synthesized netlist passed with the kit's own cell models,
which had failed on release 2.1 and on this RTL.

r23-signoff-3
-------------

The layout of the final RTL and flow, signed off with ``make
grade1300sp-signoff SIGNOFF_MODE= SIGNOFF_RECORD=--record SIGNOFF_JOBS=8``,
which wrote release 2.3's row of ``runs/signoff.csv``. 28 checks passed;
``goals`` failed on the standard cells alone::

    FAIL  goals        11 of 12 items passed, 0 s
            fail standard_cell_power_mw: 34.123 (at most 33.54)
    SIGNOFF FAIL anglesite_chest_1300sp (not signed off): 28 passed; failed: goals;
      not applicable: frozen, antenna, rebuilt, levels, record

Power 74.32 mW, setup +23.8 ps at SS, hold +9.7 ps at FF, 16,046 update
cycles, 91,477 synthesized cells, IR drop 0.62% (VDD) and 0.82% (VSS), bench
16 of 16, gate-level runs 24 of 24, coverage 99.4% of lines and 98.6% of
branches, 28 of 30 and 19 of 20 mutants caught (survivors 16, 26 and 97, as
in release 2.1), the planted fault caught. Against r23-signoff-2 the
standard cells rose by 0.64 mW, 0.62 mW of it in the clock tree: 1,095
buffers against 1,017 and 39.6 mm of tree wire against 38.9 mm, the lanes'
flops within 0.01 mW. A trial of the tree stage alone on this placement
(not kept) with the tree's slew bound at 65 and 70 ps instead of 55 ps, and
with ``BUFx4`` in place of ``BUFx8`` behind the clock gates, cut the tree's
estimate by 0.4 to 0.6 mW, but raised the insertion over 380 ps at 65 ps,
cost 17 ps of setup slack at 70 ps, and raised the skew to 58.8 ps with
``BUFx4``; none was taken. The route stage's power recovery changed no cell
in any of the three layouts (``The repair is taken back``), since the
setup repair before it had already sized the paths that met.

The goal stays open in ``tb/pending``, the project's one list of open
items, with this figure. The own checks
passed: scan shift through 16 chains of 18,452 flops (138 to 1,227 a
chain), the four-state reset check, SLVT share 4.93%, ``clk_core`` insertion
321.5 ps and skew 37.3 ps at SS with the 56 spare flops left out, the final
netlist proven equal to the RTL, no cell of 100,674 driving nothing with the
2,720 spares left out by name (one renamed spare found on the refuting
copy), the spare check (111 groups, the farthest site 19.2 um from a whole
group) and its refusal of a moved cell. The package passed its 62 view
checks, with all 363 pins equal to release 1.0's, and caught 37 of 37 bad
inputs.

r23-signoff-4, the clock tree and setup repair
----------------------------------------------

The cause, from r23-signoff-3's own files (``scripts/power_breakdown.py`` on
its instance powers, and the final netlist): its tree drew 7.99 mW against
release 2.1's 7.47 mW, 0.99 mW in 877 clock gates and 7.00 mW in 1,128
buffers. The 614 ``BUFx8`` that measure M6 swaps in, once the tree is built,
for the builder's ``BUFx24`` behind each clock gate drew 2.28 mW, and every
gate was an ``ICGx4``, also the 643 with a buffer behind them that drive
that one input alone. The tree stage's setup repair started from -47.3 ps
at 258 ends (a clock gate's enable the worst) and sized 16,380 cells in
its first pass, all cells together on the placement's wires, most of them
on paths that met, and the repair on global routes sized 2,416 cells more.

Three changes were taken (commit eb8f43e, ``flow/settings_1300sp.tcl`` and
``flow/cts.tcl``). The tree builder picks the buffer behind each clock gate
from ``BUFx24`` down to ``BUFx4`` by its load and balances the tree with it
(422 ``BUFx8``, 308 ``BUFx4`` and 28 larger behind 758 gates, 119 gates
driving their flops directly). A gate whose one load is that buffer becomes
an ``ICGx1`` (738 gates), whose clock pin equals the ``ICGx4``'s and whose
delay into one buffer input is within a few ps of it. Setup is repaired on
the global routes alone, where the repair met all 289 failing ends, sizing
22,949 cells (18,024 of them to another threshold voltage) and taking out
281 buffers net, with the area 0.1% lower.

The trials ran on edits of commit 72c2b7f's flow, each a whole layout at six
threads from the same synthesis. Power checks are the sign-off's power
check alone (``signoff run --only power``); the estimates are
``scripts/stage_power.tcl`` on the trial's final DEF and SPEF with
r23-signoff-3's activity, which gave 34.56 mW for r23-signoff-3's own
layout against the check's 34.12 mW, so they only compare layouts:

================= ============================================= =====================================
Run               Change                                        Result
================= ============================================= =====================================
r23-trial-place   placement lines registers up by clock gate    955 tree buffers and 37.7 mm of tree
                                                                wire against 1,095 and 39.6 mm, but
                                                                0.27 mW more estimated, in repair's
                                                                buffers and logic; not taken
r23-trial-leaf    every clock gate drives its flops directly    skew 87.9 ps and a 313 ps slew at a
                                                                register; gates whose flops span
                                                                at most 20 um alone: 809 buffers, a
                                                                142 ps slew; not taken
r23-trial-recover sizing recovery on r23-signoff-3's routed,    no cell changed; not taken
                  extracted layout
r23-trial-roots   the builder picks the buffer behind each      0.45 mW less estimated, setup +15.6 ps
                  gate                                          after routing
r23-trial-retune  and ``ICGx1``, with the tree evened out       insertion 390.5 ps at the tree stage;
                  after the swap                                not taken
r23-trial-icg     and ``ICGx1``, no retuning                    power check 73.766 mW, standard cells
                                                                33.565 mW
r23-trial-slew-60 r23-trial-icg with the tree's slew aim at 60  0.07 and 0.03 mW more estimated; not
r23-trial-slew-65 and 65 ps                                     taken
r23-trial-margin  r23-trial-icg with a 5 ps recovery margin     the same resized cells; not taken
r23-trial-few     r23-trial-icg, the tree stage's setup repair  power check 73.740 mW, standard cells
                  changing the failing paths' cells alone       33.537 mW
r23-trial-skip    r23-trial-icg, no setup repair at the tree    power check 73.698 mW, standard cells
                  stage                                         33.495 mW; taken
================= ============================================= =====================================

``make grade1300sp-layout`` at commit eb8f43e built r23-trial-skip's final
layout byte for byte (DEF sha256 ``48e964f0``), and release 1.0's layout,
whose stages ran again on the changed scripts, came out byte-identical
(``cfe79113``).

The sign-off, ``make grade1300sp-signoff SIGNOFF_MODE= SIGNOFF_RECORD=--record
SIGNOFF_JOBS=8`` at commit eb8f43e from 05:22 to 06:05 UTC, wrote release
2.3's row of ``runs/signoff.csv`` again::

    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS anglesite_chest_1300sp: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, record

Power 73.70 mW, standard cells 33.496 mW against 33.54, setup +24.4 ps at
SS, hold +8.6 ps at FF, 16,046 update cycles, 91,477 synthesized cells (the
same netlist as r23-signoff-3), IR drop 0.76% (VDD) and 0.80% (VSS), bench
16 of 16, gate-level runs 24 of 24, coverage 99.4% of lines and 98.6% of
branches, 28 of 30 and 19 of 20 mutants caught (survivors 16, 26 and 97),
the planted fault caught, the clock slew at TT at most 53.4 ps (a spare
flop's pin, limit 60). By unit (``scripts/power_breakdown.py`` on the run's
files), the tree drew 7.39 mW, 0.75 mW in the 877 clock gates and 6.64 mW in
1,148 buffers, against 7.99 mW in r23-signoff-3, and the lanes 19.98 mW in both runs.

The own checks passed: scan shift through 16 chains of 18,454 flops (138 to
1,227 a chain), the four-state reset check, SLVT share 4.36%, ``clk_core``
insertion 325.1 ps and skew 44.3 ps at SS with the 58 spare flops left out,
the final netlist proven equal to the RTL, no cell of 100,711 driving
nothing with the 2,818 spares left out by name (the renamed spare of the
refuting copy found), the spare check (115 groups with 58 flops, 293 um²,
the farthest site 19.22 um from a whole group) and its refusal of a moved
cell. The directed tests of the mends, their bad copies and the four-state
probes gave the results of the table below again, and the package passed
its 62 view checks, with all 363 pins equal to release 1.0's, and caught 37
of 37 bad inputs. The standard cells meet the goal by 0.044 mW; the layout
is rebuilt byte for byte at six threads, so the figure repeats.

r23-release-bars, the same layout under the release bars
--------------------------------------------------------

``make grade1300sp-signoff SIGNOFF_JOBS=8`` at commit d6e8b5c, whose default
is the release bars and which records nothing (the sign-off refuses
``--record`` with them), on the same layout from 06:08 UTC::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS anglesite_chest_1300sp: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels

The record check found the figures that r23-signoff-4 recorded, nothing
was open, and the own checks, the directed tests of the mends, the probes
and the package passed again. A first call with ``--record`` under the
release bars was refused by the sign-off at its start (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``), so r23-signoff-4 wrote the record under the ordinary bars.

Checks of the mends
-------------------

In r23-signoff-3, and with the same results in r23-signoff-4, on release
2.3's tree:

============================== ============================================
Target                         Result
============================== ============================================
``make mend-tests``            ``reset_checks`` 22 checks and
                               ``busy_status`` 16,046 (6 lanes) and 29,825
                               (3 lanes) cycles, all passing
``make mend-tests-bad``        without RESETS: ``reset_checks`` fails 7 of
                               22 checks at both lane counts; without the
                               held bit 8: ``busy_status`` fails 2 cycles
``make m7-xprobe-2.1``         20 registers and 5 control outputs known,
                               32 beats, weights equal to release 2.0's
                               (2a57f564)
``make m7-xprobe-bad``         15 of 20 registers unknown, ``wgt_data``
                               unknown from 13.819 us
``make m7-xprobe-generic``     the generic netlist sends release 2.0's
                               weights, control outputs known
``make m7-xprobe-generic-bad`` 0 weight beats in 19,000 cycles
``make m7-xprobe-netlist``     the synthesized netlist with the kit's cell
                               models passes
============================== ============================================

On release 2.1's tree (rebuilt from commit 094326f's patch, outside the
make targets) the directed tests fail the same way as on the bad copies,
and its synthesized netlist (synthesized without the activity file) with the kit's cell models gives ``wgt_valid``
unknown from core cycle 11,827. ``make release-compare`` on release 2.3's
tree: in two states and in four, every output port equals release 2.0's in
every cycle of the bench's 12 runs (1,457,963 core and 280,290 register
cycles), and the planted stale enable is reported in both modes. The locked
testbench passes unchanged, so no bench item is listed in ``tb/pending``.

Not kept
--------

A reset of the register port together with a core reset between the halves
of a tap read left RESETS at 0 before and after, and the checks accepted
the mixed set, on a copy of the directed testbench outside the project; the
interface states the limit (``doc/design_review.rst``, row F1). Core reset
pulses of 0.1 to 40 ns at random gaps, with RESETS read around a write and
read of DIAG_LOAD 20,000 times a run, found no reset that RESETS missed
(row F6), also on a copy outside the project.
