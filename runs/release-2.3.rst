Release 2.3 layouts and sign-offs (r23-signoff-1 to r23-signoff-3)
===================================================================

Release 2.3 is release 2.1's RTL with three mends (the checks of the tap set
and of HEALTH and SCALE against a core reset, STATUS bit 8 through the
hand-over to the weight output, and reset values for measure M7), laid out
with release 2.2's flow, spare stage included, by ``make grade1300sp-layout``
at the default six threads, and signed off with ``make grade1300sp-signoff``
under the ordinary bars with ``--record`` (eight parallel checks). Three
layouts were built, one for each version of the RTL and flow:

============= ======= ============================================= ========== =============
Run           Commit  RTL and flow                                  Standard   Verdict
                                                                    cells, mW
============= ======= ============================================= ========== =============
r23-signoff-1 fdbbd34 RESETS, STATUS bit 8, the 20 M7 reset values  33.953     FAIL: goals
r23-signoff-2 9ebb1db and the crossbar's channels reset; repair     33.487     stopped after
                      takes no ``SDFHx4`` flop                                 power
r23-signoff-3 ec916bd and ``cov_e`` and ``nxt.g`` reset             34.123     FAIL: goals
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

Checks of the mends
-------------------

In the same run, on release 2.3's tree:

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
