Release 2.0 signed off (release-2.0-2)
======================================

``make signoff THREADS=8`` in a clean checkout of commit e9cc1fc, with
``build/`` an empty link and the checkout beside the locked limits, so that
the lock check compared them. It started at 06:03:37 UTC. Against run
release-2.0 it has the changed set-up of the bench's ``test=backpressure``
(``runs/backpressure.rst``), the fault planted for it in the grade's
configuration, an empty ``tb/pending``, the grade's figures of
``runs/signoff.csv`` renewed from the release-2.0 layout (run g1300-record,
``signoff run --only size,placement,routing,power,slack,constrained,exceptions,sdc
--record`` in the checkout of 88bd242; every figure had moved by less than
2%), and ``make signoff`` taking one sign-off at a time.

Layouts
-------

The layouts of release 1.0 and of the grade were built side by side, the
ECO of release 1.1 after release 1.0's sign-off:

================ ============= ============================================
Layout           Built         Final DEF, netlist, SPEF (sha256)
================ ============= ============================================
Release 1.0      06:03-06:18   ``cfe79113``, ``dc4c8ddf``, ``c95054b1``,
                               byte-identical to closure-2 (2757405)
Release 1.1 ECO  07:28-07:34   ``8d4f7525``, ``799c8e59``, ``8b1ba3da``,
                               byte-identical to release-1.1 (fafde5e)
Grade, 769 ps    06:03-06:20   ``0dab8253``, ``51d63d5f``, ``a1d5dc51``,
                               byte-identical to release-2.0 (88bd242)
================ ============= ============================================

Sign-offs
---------

Each sign-off ran alone with eight parallel checks, followed by its own
checks and its hand-off package with the bad inputs:

================ ============= ==================================================
Sign-off         Ran           Verdict
================ ============= ==================================================
Release 1.0      06:18-07:18   SIGNOFF PASS: 29 passed; N/A frozen, antenna,
                               rebuilt, levels, faults
Release 1.1      07:34-08:46   SIGNOFF PASS: 30 passed; N/A antenna, rebuilt,
                               levels, faults
Grade, 769 ps    08:55-10:00   SIGNOFF PASS: 30 passed; N/A frozen, antenna,
                               rebuilt, levels
================ ============= ==================================================

Every check of the grade reported, DRC, gate-level simulation, goals, faults
and the record among them::

    PASS  lock, size, placement, bench (16 of 16), structure, grid, design,
          coverage, crossings, equiv, lvs, electrical, parasitics, slack,
          corners, macros, power, rtl, exceptions, clocks, constrained, sdc,
          ir, routing, gatesim (24 of 24), drc, mutants, goals, faults,
          record (19 of 19)
    N/A   frozen, rebuilt, antenna, levels
    SIGNOFF PASS anglesite_chest_1300: 30 passed; not applicable: frozen,
          antenna, rebuilt, levels

The record check compared 19 figures of each configuration with
``runs/signoff.csv`` at commit e9cc1fc and found all within 2%. The
``faults`` check planted ``tests/faults/scale_follows_solve.patch`` in a copy
of the project and saw the bench fail on it::

    caught by bench:run/test=backpressure,cases=cases: ERROR SCALE with
    update 1 held and update 2 solved

``test=backpressure`` passed in all three, on the RTL and on both netlists of
each from every start. Its margin (cycles from the STATUS read that reported
update 2 solved to update 1's last beat at 1%, the hold never engaged) was
248 cycles in release 1.0 at 0.833 ns, 1,424 in release 1.1 at 0.833 ns and
669 in the grade at 0.769 ns, the same in the eight gate-level runs of each.
Releases 1.0 and 1.1 were signed off in closure-2 and release-1.1 with the
earlier set-up of that run, and pass again with the new one here.

=============================== ============= ============= =============
Figure                          Release 1.0   Release 1.1   Grade
=============================== ============= ============= =============
Core clock period               833 ps        833 ps        769 ps
Setup slack, SS                 +28.4 ps      +28.7 ps      +21.1 ps
Hold slack, FF                  +9.7 ps       +8.7 ps       +9.5 ps
Static IR drop, VDD / VSS       0.93% / 1.45% 0.93% / 1.45% 1.00% / 1.53%
Power, workload                 128.7 mW      128.8 mW      139.7 mW
Leakage                         2.37 mW       2.37 mW       2.42 mW
Synthesized cells               84,193        86,204        89,406
Cell area                       15,705 um2    15,881 um2    16,257 um2
Wire length                     655,675 um    673,655 um    697,220 um
Coverage, lines / branches      99.3% / 98.3% 99.4% / 98.3% 99.4% / 98.3%
Mutants, all / control          27/30, 18/20  27/30, 18/20  27/30, 18/20
Update cycles                   16,046        16,046        16,046
DRC, router violations          0, 0          0, 0          0, 0
=============================== ============= ============= =============

DRC ran on 83 of the die's 414 windows in each, as in every earlier run.
The grade's worst setup path is a lane path (lane 1, ``b_1[3]`` to
``low_2[3][21]``), as in release-2.0.

Own checks and hand-off
-----------------------

All passed for each release:

=============================== ================= ================= =================
Check                           Release 1.0       Release 1.1       Grade
=============================== ================= ================= =================
Scan shift, 16 chains           121 to 1,201      121 to 1,231      121 to 1,208
Reset, four-state               pass              pass              pass
SLVT share                      0%                0%                6.68%
Clock, SS: insertion, skew      350.1, 52.7 ps    350.5, 52.7 ps    348.5, 46.3 ps
Skew among the flops, SS        42.0 ps           42.5 ps           38.3 ps
Routed netlist against the RTL  equivalent        equivalent        equivalent
Cells that drive nothing        not run           not run           0 of 103,393
Hand-off view checks            56                61                61
Bad inputs caught               32 of 32          33 of 33          33 of 33
Manifest                        25 files, e9cc1fc 25 files, e9cc1fc 25 files, e9cc1fc
=============================== ================= ================= =================

Every manifest names commit e9cc1fc unmodified. The grade's package has every
one of its 363 pins equal to release 1.0's final DEF in the DEF and the LEF,
and its top read at the fast corner leaves 4.1 ps of hold on the samples and
36.9 ps on ``wgt_ready`` (:doc:`../doc/integration`, section Launch clock of
``wgt_ready``).

Time and memory
---------------

``make signoff`` ended with exit status 0 after 4 hours 3 minutes (06:03:37
to 10:06:56 UTC, 700% CPU on average). The memory in use on the machine,
sampled every 20 seconds, peaked at 30.6 GB at 09:03, in the grade's
sign-off; release 1.0's peaked at 28.4 GB. Nothing else ran on the machine
during the run but a short margin run of the bench at its start
(``runs/backpressure.rst``). The largest single process held 15.8 GB.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` in a clean checkout of commit 287ac5d
(ci-local), on the machine alone after the release run, passed in 2,135
seconds (35.6 minutes). It now also runs ``make backpressure-margin`` and the
grade's bench at 769 ps (``make grade1300-bench``). The landing's own CI
time is reported with the landing and was not known when this was written.
