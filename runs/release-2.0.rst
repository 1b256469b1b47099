Release 2.0, the 1.3 GHz grade (g1300-signoff-1, release-2.0)
==============================================================

First sign-off of the grade (g1300-signoff-1)
---------------------------------------------

``make grade1300-signoff THREADS=8 SIGNOFF_RECORD=--record`` in a clean
checkout of commit 1868357, with ``build/`` an empty link and the checkout
beside the locked limits. It built release 1.0's final layout (the pin
reference of the hand-off), the grade's layout with the settings of
g1300-trial-4 (``runs/grade-1300.rst``), and ran the whole sign-off of
``signoff/anglesite_chest_1300.toml`` at six parallel checks in 68 minutes,
at most 27 GB of memory in use on the machine::

    FAIL  bench        15 of 16 items passed
    FAIL  gatesim      22 of 24 items passed
    ERROR coverage, mutants: run test=backpressure,cases=cases,period_ns=0.769
          of chest_tb does not pass
    PASS  lock, size, design, structure, placement, grid, crossings, equiv,
          lvs, electrical, slack, corners, parasitics, macros, power, ir,
          routing, rtl, constrained, clocks, sdc, exceptions, drc, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record (17 figures written)
    SIGNOFF FAIL anglesite_chest_1300: 24 passed; failed: bench, coverage,
          mutants, gatesim

The one failing run is ``test=backpressure`` of the locked bench. It fails
its own set-up, not a check of the design::

    [41774.612 ns] core cycle 54323: ERROR update 1 left the port before
    update 2 was solved
    update 1 (case entry 2): preamble end at cycle 1787, first beat valid
    after 50957, last accepted after 52505
    update 2 (case entry 5): preamble end at cycle 14440, first beat valid
    after 40067, last accepted after 40431

Update 1's last beat was accepted at cycle 54,292 and update 2's first beat
was valid at 54,507. The same binary at 0.833 ns gives 54,739 and 54,742 (a
pass with 3 cycles to spare), and at 0.800 and 0.740 ns the two fall in the
same cycle. The run lowers ``wgt_ready`` to 10% while it reads SCALE and
UPDATES and then to 1%, and each register read takes more core cycles at
769 ps. The specification lets the weight output use any cycle that the
sequencer leaves free, so the design is within it. The bench is locked for
the grade, so the run and the three checks that it leaves unjudged or
failing are listed in ``tb/pending`` (``doc/verification.rst``, section
Release 2.0). Every beat, SCALE value and count of the run matched the
model.

Figures of g1300-signoff-1 (recorded in ``runs/signoff.csv`` under
``anglesite_chest_1300``): setup +12.9 ps at the slow corner and hold +9.9 ps
at the fast corner, in both modes; 89,406 synthesized cells; cell area
16,256 um2; power 138.7 mW (leakage 2.41 mW); IR drop 1.53%; clock latency
313 ps and skew 36.4 ps by sign-off's measure; no DRC or router violation.
The own checks that followed (scan, reset, SLVT share, clock, equivalence)
passed; scan ran 16 chains of 121 to 1,208 flops, 18,227 in all.

The worst setup path of this layout is not a lane path but the weight
port's ready input, ``wgt_ready`` to ``u_wgt_out.wgt_last``, with four hold
buffers (about 136 ps) that pad its hold from the minimum input delay of 0
against the mean clock arrival::

    0.3300    0.6698 v input external delay
    0.0292    0.7007 v hold12192/Y (BUFx2_ASAP7_75t_R)
    0.0285    0.7292 v hold13466/Y (BUFx2_ASAP7_75t_R)
    0.0503    0.8560 v hold8521/Y (BUFx4_ASAP7_75t_R)
    0.0281    0.9857 ^ hold13489/Y (BUFx2_ASAP7_75t_R)
              0.0129   slack (MET)

Its hand-off package failed six view checks, each mended before the
release run::

    FAIL  pin shapes LEF and DEF: 363 pins compared by layer and rectangle, 261 differ
    FAIL  pin layer and position against the earlier release: 363 DEF pins compared by
          layer and rectangle, 261 differ (clk_reg reg_ack reg_addr[0] ...)
    FAIL  constraints period: 8 constraint files, core period 769 ps expected; other in
          anglesite_chest_func.sdc (833), anglesite_chest_shift.sdc (833)
    FAIL  timing netlist cells: 98208 instances against 102991 logic components of the DEF
    FAIL  LVS netlist cells: 527615 instances against 514286 components of the DEF
    FAIL  pin order document: 24 table lines, 30 differ from doc/pin_order.inc

* The pin placer had spread the south edge's register and scan pins by the
  grade's own netlist, so 261 pins lay elsewhere than in release 1.0. The
  grade's floorplan now places every signal pin from a table of release
  1.0's final DEF (``flow/pins_release_1.0.tsv``, from
  ``scripts/pin_reference.py``), and its placed design had all 363 pins
  equal to release 1.0's.
* The views came from release 1.0's layout: the package's layout setting was
  handed down from the make that called the grade's, so the grade's
  targets now set it. The netlist and abstract mismatches followed from
  that.
* The copied constraints kept 833 ps: the edit that writes the grade's
  period into them matched nothing, and its record in the package was
  broken over several lines (commit 644ac33).

The run also showed that synthesis leaves nine clock gates without
registers in the grade's netlist, as in release 1.0's. The floorplan stage
of the grade now drops them (commit 8030097, g1300-trial-5), and
``make unloaded-check`` holds the final layout to none.

The release run (release-2.0)
-----------------------------

``make signoff THREADS=8`` in a clean checkout of commit 88bd242, with
``build/`` an empty link and the checkout beside the locked limits, started
at 02:11 UTC. Its first part built every layout:

* release 1.0's flow to its final layout: DEF, netlist and SPEF byte-identical
  to those of closure-2 (sha256 ``cfe79113``, ``dc4c8ddf``, ``c95054b1``), so
  release 1.0 still rebuilds;
* the ECO of release 1.1 on it: DEF, netlist and SPEF byte-identical to those
  of release-1.1 (``8d4f7525``, ``799c8e59``, ``8b1ba3da``), so release 1.1
  still rebuilds;
* the grade's layout at 769 ps: nine dead clock gates dropped at the
  floorplan, every lane sharing its tree down to its own branch buffer (four
  or five tree cells), 0 overflow at global routing, setup +14.9 ps and hold
  +10.3 ps (FF) after detailed routing and after the timing ECO, no router
  violation.

It then started the three sign-offs side by side, four parallel checks each.
Twenty minutes in, the machine's 48 GB ran out::

    Out of memory: Killed process 1110 (python3) total-vm:13422128kB, anon-rss:9622880kB

The kernel killed the grade's sign-off process, and the ECO's sign-off was
stopped by hand to save release 1.0's. The pattern that stopped it also
matched the grade's make, which ended the grade's own checks. What followed,
in the same checkout and build folder:

* release 1.0's sign-off ran on beside the grade's until 03:14, when it was
  stopped to give the grade's the machine; it had passed design, placement
  and crossings. Its own checks and its hand-off package with bad inputs then
  ran by their make targets (``make own-checks handoff-bad-inputs``) and
  passed, 32 of 32 bad inputs caught;
* release 1.1's own checks and hand-off (``make eco1-own-checks
  eco1-handoff``) ran too and passed, 33 of 33 bad inputs caught;
* the grade's sign-off ran again alone beside it with three parallel checks
  (``signoff run signoff/anglesite_chest_1300.toml -j 3``, from 02:35 UTC),
  at most 37 GB in use while both ran;
* the grade's own checks, the unloaded check and its hand-off package with
  its bad inputs ran by their make targets (``make grade1300-own-checks
  grade1300-unloaded-check grade1300-handoff-bad-inputs``), and all passed;
* the sign-offs of releases 1.0 and 1.1 were not run to their end. Their
  layouts are byte-identical to those of closure-2 and release-1.1, signed
  off at 2757405 and fafde5e.

``make signoff`` therefore did not complete as one run. It now takes the
grade and release 1.0 side by side with three parallel checks each, and
release 1.1 after them.

The grade's sign-off ran from 02:35 UTC in the checkout of 88bd242
(``signoff run signoff/anglesite_chest_1300.toml -j 3``, with the grade's
layout of this run)::

    PASS  lock, size, structure, design, crossings, equiv, lvs, grid,
          placement, electrical, parasitics, slack, corners, power, ir,
          macros, rtl, exceptions, constrained, clocks, sdc, routing
    OPEN  coverage (1 of 2 items), bench (15 of 16), mutants (0 of 1)
    N/A   frozen, rebuilt, antenna
    (drc, gatesim, goals, record and the verdict had not reported at 04:28 UTC)

When this record was written (04:28 UTC) the run was still in its
gate-level simulations and DRC, so its verdict is not recorded here. In
g1300-signoff-1 the same checks gave drc PASS, goals PASS and gatesim failing
only on the backpressure run, which ``tb/pending`` lists; the expected
verdict is SIGNOFF OPEN, not PASS, and no run of the grade has given it.

The open items are the four rows of ``tb/pending``: the backpressure run of
the locked bench, which misses its own set-up at 769 ps exactly as in
g1300-signoff-1, and the gate-level, coverage and mutant items that it fails
or leaves unjudged. Setup +21.1 ps (func, SS; lane 1, ``b_1[3]`` to
``low_2[3][21]``), shift +441.3 ps; hold +9.5 ps (FF, both modes) and +24.7
ps at SS; IR drop 1.00% on VDD and 1.53% on VSS.

Own checks and hand-off of the grade
------------------------------------

All passed on the grade's final layout:

=============================== ===========================================
Check                           Result
=============================== ===========================================
Scan shift                      16 chains, 18,227 flops, 121 to 1,208 a
                                chain (1,207 to 1,208 on each ``clk_core``
                                chain)
Reset, four-state               pass
SLVT share                      6.68% of the standard cells
Clock, slow corner              insertion 348.5 ps, skew 46.3 ps with the
                                SRAM clock pins, 38.3 ps among the flops
Equivalence                     routed netlist equal to the patched RTL
Cells that drive nothing        0 of 103,393 with outputs
Floorplan and scan targets      utilization 58.44% (target 58 +- 2), chains
                                balanced (``check_floorplan.py`` on the
                                placed design of this run)
=============================== ===========================================

The hand-off package (``build/g1300/handoff``): 62 view checks pass (a
figure from a report that is no longer at hand, which may count its summary
line as a check, as the same count of run lp-signoff-1 did), among
them every one of the 363 pins equal to release 1.0's final DEF in layer and
rectangle, in the DEF and in the LEF, and the constraints at 769 ps. The top
read at the slow and fast corners passes, with the samples' hold at 9.4 ps
(slow) and 4.1 ps (fast) and their setup at 138.0 ps (slow) the tightest port
margins. The update takes 16,046 cycles, 12.34 us at 769 ps against a limit
of 13.07 us. All 33 bad inputs are caught, and all 25 files of the manifest
name commit 88bd242, unmodified.

Which fault the worst path of release 1.0 was
---------------------------------------------

Release 1.0's worst setup path (lane 2, ``product_3[3][0]`` to
``term_q_4[35]``, +22.7 ps by the layout tool's timer on closure-2's final
layout) carried a 31.6 ps hold buffer at its capture pin, and its launch
clock arrived 51.2 ps after its capture clock (late against early), of which
10.8 ps came back as reconvergence credit: the two clock gates shared only
the root and the first-level buffer. Its logic, 687 ps without the hold
buffer, would have met 769 ps on one clock with 30 ps to spare. It was a
clock-tree and a hold-fix fault, not one of logic depth. Among release 1.0's
200 worst register-to-register paths it was the only one with a hold buffer.

On the grade's layout none of the 200 worst register-to-register paths
carries a hold buffer. The worst (lane 1, ``b_1[3]`` to ``low_2[3][21]``,
+14.9 ps by the same timer) launches at 340.2 ps and captures at 280.6 ps,
and its registers share the tree down to the lane's branch buffer, so
23.3 ps come back as credit. Below that buffer the two registers still part
through different gates and leaf buffers, and the clock costs that path a
net 36.3 ps against 40.4 ps in release 1.0. The mean launch-to-capture gap of
the 200 worst paths fell from 55.7 to 52.7 ps. The clock tree therefore
remains the largest loss at 769 ps, and SLVT on the lanes' logic (6.68% of
the cells) closes the rest.

Leakage of the SLVT cells
-------------------------

The standard cells of the grade's final layout leak 0.77 mW at the slow
corner and 0.09 mW at the typical corner (the layout tool's power report,
without activity), against 0.47 and 0.04 mW for release 1.1's, so the SLVT
share costs about 0.30 mW at 100 C and 0.05 mW at the typical corner, against
2.32 mW of leakage in the 18 SRAM models. Sign-off's power figure, at the
typical corner on the workload, includes it.
