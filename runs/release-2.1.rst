Release 2.1 signed off (release-2.1)
====================================

``make signoff THREADS=8`` in a clean checkout of commit 118e40d, with
``build/`` a link to an empty folder and the checkout beside the locked
limits, so that the lock check compared them. It started at 16:33:55 UTC
on 2026-12-21 and signed off releases 1.0, 1.1, 2.0 and 2.1, one sign-off
at a time with eight parallel checks, each followed by its own checks and
its hand-off package with the bad inputs. Nothing else ran on the machine
but a memory sampler (``free -m`` every 20 seconds) and the reading of
finished reports.

Layouts
-------

The layouts of release 1.0, of release 2.0 and of release 2.1 were built
side by side, the ECO of release 1.1 after release 1.0's sign-off. The
sha256 of each final file, first eight digits:

================ ============= ============================================
Layout           Built         Final DEF, netlist, SPEF (sha256)
================ ============= ============================================
Release 1.0      16:34-16:40   ``cfe79113``, ``dc4c8ddf``, ``c95054b1``,
                               byte-identical to release-2.0-2 (e9cc1fc)
Release 1.1 ECO  17:27-17:29   ``8d4f7525``, ``799c8e59``, ``8b1ba3da``,
                               byte-identical to release-2.0-2 (e9cc1fc)
Release 2.0      16:34-16:42   ``0dab8253``, ``51d63d5f``, ``a1d5dc51``,
                               byte-identical to release-2.0-2 (e9cc1fc)
Release 2.1      16:34-16:42   ``d9219a27``, ``ea13c225``, ``c3837799``,
                               byte-identical to lp-signoff-1 (7e2156f)
================ ============= ============================================

Release 2.1's layout was built at six threads (``G1300LP_THREADS``'s
default), after the dump of the block's port activity on the workload that
its synthesis reads (16:34:08). Its GDS is ``ec37f9c4``.

Sign-offs
---------

================ ============= ==================================================
Sign-off         Ran           Verdict
================ ============= ==================================================
Release 1.0      16:40-17:20   SIGNOFF PASS: 29 passed; N/A frozen, antenna,
                               rebuilt, levels, faults
Release 1.1      17:29-18:10   SIGNOFF PASS: 30 passed; N/A antenna, rebuilt,
                               levels, faults
Release 2.0      18:17-19:03   SIGNOFF PASS: 30 passed; N/A frozen, antenna,
                               rebuilt, levels
Release 2.1      19:09-19:46   SIGNOFF PASS: 30 passed; N/A frozen, antenna,
                               rebuilt, levels
================ ============= ==================================================

Release 2.1's sign-off, with every check that reported::

    PASS  lock, size, placement, structure, bench (16 of 16), design, crossings,
          equiv, coverage, grid, lvs, electrical, parasitics, slack, corners,
          power, macros, exceptions, clocks, constrained, sdc, rtl, ir,
          gatesim (24 of 24), routing, drc, mutants, goals (12 of 12),
          faults, record (20 of 20)
    N/A   frozen, antenna, rebuilt, levels
    SIGNOFF PASS anglesite_chest_1300lp: 30 passed; not applicable: frozen,
          antenna, rebuilt, levels

Its goals::

    pass power_mw 73.41 (at most 125.7)
    pass bench_update_cycles 16046 (at most 16046)
    pass standard_cell_power_mw 33.212 (at most 33.32)

and the nine outline goals of the grade's limits (die and core within their
bounds) and ``update_cycles_margin`` 954. The ``faults`` check planted
``tests/faults/lp_gate_early.patch`` and saw it caught::

    lp_gate_early caught by bench:run/test=workload,cases=cases: %Error:
    chest_correlator.sv:324: Assertion failed in chest_tb.dut.u_correlator:
    pilot buffer word with nonzero upper byte

Release 2.0's planted fault was caught as in release-2.0-2 (``ERROR SCALE
with update 1 held and update 2 solved``). The record check compared each
configuration's figures with ``runs/signoff.csv`` at commit 118e40d and
found all within their bounds (19 of 19 items for 1.0, 1.1 and 2.0; 20 of
20 for 2.1).

=============================== ============= ============= ============= =============
Figure                          Release 1.0   Release 1.1   Release 2.0   Release 2.1
=============================== ============= ============= ============= =============
Core clock period               833 ps        833 ps        769 ps        769 ps
Setup slack, SS                 +28.4 ps      +28.7 ps      +21.1 ps      +25.0 ps
Hold slack, FF                  +9.7 ps       +8.7 ps       +9.5 ps       +9.4 ps
Static IR drop, VDD / VSS       0.93% / 1.45% 0.93% / 1.45% 1.00% / 1.53% 0.64% / 0.83%
Power, workload                 128.70 mW     128.84 mW     139.74 mW     73.41 mW
Macros                          87.53 mW      87.53 mW      92.38 mW      40.20 mW
Standard cells                  41.16 mW      41.30 mW      47.35 mW      33.21 mW
Clock tree                      15.62 mW      15.65 mW      18.15 mW      7.47 mW
Leakage                         2.37 mW       2.37 mW       2.42 mW       2.38 mW
Energy, workload                11,122.3 nJ   11,137.1 nJ   11,229.9 nJ   5,899.6 nJ
Synthesized cells               84,193        86,204        89,406        90,828
Cell area                       15,705 um2    15,881 um2    16,257 um2    15,645 um2
Wire length                     655,675 um    673,655 um    697,220 um    656,809 um
Coverage, lines / branches      99.3% / 98.3% 99.4% / 98.3% 99.4% / 98.3% 99.4% / 98.5%
Mutants, all / control          27/30, 18/20  27/30, 18/20  27/30, 18/20  28/30, 19/20
Update cycles                   16,046        16,046        16,046        16,046
DRC, router violations          0, 0          0, 0          0, 0          0, 0
=============================== ============= ============= ============= =============

Standard cells are ``power_mw`` less ``macro_power_mw``. DRC ran on 83 of
the die's 414 windows in each. The mutant survivors of release 2.1 are 16
(a pilot generator's ``current`` bit), 26 (``pivot_row`` in the solver's
read events) and 97 (a bit of the weight output's exponent queue enable),
all in logic that release 2.1 leaves as release 2.0 has it; they are listed
as misses (``doc/verification.rst``). Every figure of releases 1.0, 1.1 and
2.0 equals release-2.0-2's, and every figure of release 2.1 equals
lp-signoff-1's.

Own checks and hand-off
-----------------------

All passed for each release:

=============================== ============== ============== ============== ==============
Check                           Release 1.0    Release 1.1    Release 2.0    Release 2.1
=============================== ============== ============== ============== ==============
Scan shift, 16 chains           121 to 1,201   121 to 1,231   121 to 1,208   121 to 1,218
Flops in the chains             18,127         18,227         18,227         18,379
Reset, four-state               pass           pass           pass           pass
SLVT share                      0%             0%             6.68%          2.79%
Clock, SS: insertion, skew      350.1, 52.7 ps 350.5, 52.7 ps 348.5, 46.3 ps 312.2, 41.7 ps
Routed netlist against the RTL  equivalent     equivalent     equivalent     equivalent
Cells that drive nothing        not run        not run        0 of 103,393   0 of 100,475
Hand-off view checks            56             61             61             61
Pins equal to release 1.0       (reference)    363 of 363     363 of 363     363 of 363
Top read, FF: samples hold      6.9 ps         7.1 ps         4.1 ps         15.2 ps
Top read, FF: wgt_ready hold    20.4 ps        21.7 ps        36.9 ps        28.1 ps
Bad inputs caught               32 of 32       33 of 33       33 of 33       33 of 33
Manifest                        25 files       25 files       25 files       25 files
=============================== ============== ============== ============== ==============

Every manifest names commit 118e40d unmodified. In release 2.1's reset
check every one of its 20 clock gates passed all 153 clock edges in reset,
24 of 24 registers read known, and 3,841 core cycles followed with no
unknown control output. The view checks are the ``PASS`` lines of each
package's ``check_views.rpt``; release 2.1's were given as 62 in
lp-signoff-1, which counted the report's summary line too.

Time and memory
---------------

The run started at 16:33:55 and wrote its last line at 19:53:01 UTC: 3 hours
19 minutes, against the 4 hours 50 minutes planned from release-2.0-2 and
lp-signoff-1. The layouts took 7 to 8 minutes (14 to 17 in release-2.0-2)
and each sign-off 37 to 46 minutes (60 to 72). The make printed no error
line; its exit status was not captured by the launch. The memory in use on
the machine, sampled every 20 seconds, peaked at 29.5 GB at 17:34:57, in
release 1.1's sign-off; the peaks of the other sign-offs were 26.0 GB (1.0),
29.1 GB (2.0) and 26.1 GB (2.1), and 12.5 GB while the three layouts were
built side by side.

Picture
-------

``runs/release-2.1.png`` is the ECO stage's picture of release 2.1
(``build/g1300lp/flow/eco/layout.png`` of this run), scaled to 720 pixels
wide with ImageMagick's ``convert``. It equals the picture of lp-signoff-1's
layout pixel for pixel.
