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

@@RELEASE
