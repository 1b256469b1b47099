The 1.3 GHz grade
=================

Release 2.0 is a speed grade of release 1.1 with ``clk_core`` at 1.3 GHz
(769 ps). Its function is that of release 1.1, solve-health report included,
and its weights, taps, registers and update cycles are bit-exact and
cycle-exact with it. It is implemented again from synthesis of the patched
RTL of release 1.1 with the flow of release 1.0, not as an ECO. Its limits
(``signoff/anglesite_chest_1300.limits.toml``) are those of the 1.2 GHz grade
except the core period and the bound on the crossings and asynchronous
inputs, both 0.769 ns.

=================================== ======================= =======================
Item                                Release 1.1             Release 2.0
=================================== ======================= =======================
``clk_core`` period                 833 ps                  769 ps
Crossing bound (``set_max_delay``)  833 ps                  769 ps
Cells for timing repair             LVT, RVT                LVT, RVT, SLVT
Update limit, 17,000 cycles         14.2 us                 13.1 us
Measured update, 16,046 cycles      13.4 us                 12.3 us
Scan chains                         1,200 to 1,231 flops    balanced again
=================================== ======================= =======================

Every other target of the specification stays, among them the port
budgets, the clock-tree limits, the Vt mix, the IR drop limit and the shift
mode. The top sees the same block,
8% faster, with preambles at least 17,000 core cycles (13.1 us) apart.

Constraints
-----------

The constraints of both modes are those of release 1.0. They take the core
period, and with it the bound on the crossings, from the environment
variable ``CORE_PERIOD_PS`` and fall back to 833 ps without it, so that the
flow of release 1.0 is unchanged. The grade's make targets set it to 769,
and its sign-off configuration sets it in each mode. A grade run that missed
it would time everything at 833 ps and pass. Every layout stage therefore
compares the period of ``clk_core`` as read with the period of its settings
and stops where they differ. ``signoff run --early`` on the grade's placed
design, in continuous integration, holds the constraints to the grade's
limits (0.769 ns core period and crossing bound), and the constraints in the
grade's hand-off package carry 769 ps as their own value.

Figures and their source
------------------------

The figures were measured with OpenROAD's timer on the final layouts of
release 1.0 (closure-2 at commit 2757405) and release 1.1 (release-1.1 at
commit fafde5e), from the kit's LEFs, the slow-corner LVT and RVT Liberty
(fast corner for hold) with the SRAM models, the final DEF, the flow's own
parasitics and the functional constraints with the tree built. A slack at
769 ps is the 833 ps slack less 64 ps, and sessions at 769 ps confirmed it
and counted the failing endpoints. No synthesis, layout or sign-off was run
at 769 ps. Sign-off extracts its own parasitics, and the timer reads 5 to
7 ps less: +23.2 ps against sign-off's +28.4 ps on the worst path of release
1.0, and +22.0 ps (on the ECO's copy of the register read multiplexer)
against +28.7 ps on release 1.1. Figures that rest on the typical-only SRAM
models, and every figure of power and IR drop at 1.3 GHz, are estimates.

Setup at 769 ps
---------------

At 769 ps the slow corner misses setup on both layouts, on single-cycle paths
inside the core:

==================================== ============ ============ ============
Group                                1.0 at 769   1.1 at 769   Endpoints
==================================== ============ ============ ============
Lane multiplier, first stage         -40.3 ps     -40.3 ps     475 / 476
Lane multiplier, second stage        -40.8 ps     -40.5 ps     18 / 19
rsqrt bit step                       -35.2 ps     -35.2 ps     22 / 22
Correlator accumulators              -33.4 ps     -33.4 ps     212 / 212
Lane round and saturate              -12.8 ps     -34.3 ps     18 / 83
Lane preload shift                   -19.3 ps     -19.3 ps     39 / 39
Sequencer                            -18.2 ps     -18.3 ps     6 / 8
Lane accumulate stage                -5.2 ps      -11.7 ps     11 / 16
Register file read (1.1 only)        none         -42.0 ps     0 / 15
Lane clip detector (1.1 only)        none         -30.7 ps     0 / 1
All                                  -40.8 ps     -42.0 ps     801 / 891
==================================== ============ ============ ============

The first multiplier stage runs from ``a_1`` and ``b_1`` to ``high_2`` and
``low_2``, the second on to ``product_3`` and ``term_*_4``. The total negative
slack is -11,525.8 ps (release 1.0) and -12,788.2 ps (release 1.1). No SRAM
path, port, crossing or crossbar stage fails. Release 1.1's extra failures
lie in cones that its ECO changed (the copied read multiplexer, and the
lanes' rounding and accumulators, which the clip flags load).

Much of the shortfall on the lane paths lies in the clock tree. On the worst
path of release 1.0 (lane 2, ``product_3[3][0]`` to ``term_q_4[35]``) the
launch clock arrives at 329.3 ps (late) and the capture clock at 278.1 ps
(early), 51.2 ps apart. The two clock gates share only the root buffer and the
first-level buffer, so the two paths run through different buffers with
different loads below that, one of them a level deeper, and the derates act on
all of it. Only 10.8 ps returns as reconvergence credit. The path also carries a 31.6 ps hold buffer at
its capture pin. The worst first-stage path (lane 4, ``b_1[29]`` to
``high_2[2][25]``) has its clocks 60.1 ps apart with 22.0 ps of credit.

Accumulate loop
---------------

The loop of a lane is the accumulator select and the 48-bit adder, from an
accumulator back to an accumulator in one cycle, and the specification keeps
it so (section Lanes). Rounding and saturation stay outside it. Its worst path in release 1.0 (lane 4,
``acc_i[1][0]`` to ``acc_i[0][43]``):

=================================================== ========
Part                                                ps
=================================================== ========
Clock period                                        769.0
Setup uncertainty                                   -25.0
Setup time of the accumulator flop                  -41.1
Launch 328.1 late, capture 280.7 early, 10.8 back   -36.6
Left for clock-to-output and logic                  666.3
Clock-to-output of the accumulator flop             99.2
Accumulator select, three gates                     115.8
48-bit adder                                        432.9
Margin at 769 ps                                    +18.4
=================================================== ========

Release 1.1 keeps +15.9 ps around the loop (lane 3), less because its clip
detectors load the accumulator outputs. The loop meets 769 ps, but the
stage's select and load registers (``pick_4``, ``load_4``) reach the
accumulators with -5.2 ps (release 1.0) and -11.7 ps (release 1.1). They are
loaded one stage earlier and lie outside the loop, so their clock may move
earlier within the skew limit and their fan-out may be buffered or made SLVT
without touching the loop.

SRAM read paths
---------------

The three SRAM models (``fakeram7_256x32``, ``fakeram7_128x64`` and
``fakeram_256x64``) give the same figures, each constant over its table:
218 ps from ``clk`` to ``rd_out`` at any clock slew and load, an output slew of
9 ps at 5 fF to 227 ps at 500 fF, and 50 ps of setup and of hold on
``addr_in``, ``ce_in``, ``we_in`` and ``wd_in``. The views are typical only,
so the constraints derate them by 10%, and the access is 239.8 ps late and
196.2 ps early.

A read lands in the bank read register (``bank_q``) beside the macro. On the
worst such path of release 1.0 (taps bank to ``bank_q[550]``) the macro's
clock arrives 341.4 ps late and the register's 269.8 ps early, with 21.5 ps
of credit, and the register needs 38.5 ps of setup. The uncertainty, the
clocks (50.1 ps), the setup and the access leave 415.6 ps of the 769 ps after
the macro, of which the wire to ``bank_q`` uses 25.6 ps (+390.0 ps, and
+387.7 ps on release 1.1). Reads straight into logic keep +223.0 ps (taps
bank into the register file's read data) and +225.7 ps (pilot buffers into
the correlator) on release 1.0. On the macro inputs the tightest path is the
taps bank's address from the correlator (``write_q`` to ``addr_in``),
+32.3 ps on release 1.0 and +24.6 ps on release 1.1, and on release 1.0 it
carries two hold buffers (84.4 ps) at the macro pin for its 50 ps of hold.

Crossbar read path
------------------

A bank read address reaches a lane's operand register in five cycles
(:doc:`schedule`, section Datapath timing), and each stage is one cycle:

===== ============================================= ================ ================
Cycle Stage, worst path                             833 ps, 1.0/1.1  769 ps, 1.0/1.1
===== ============================================= ================ ================
1     request into a covariance bank (``wd_in``)    180.0 / 179.7    116.0 / 115.7
2     access into ``bank_q`` (taps bank)            454.0 / 451.7    390.0 / 387.7
3     ``bank_q`` to ``first_a``                     301.6 / 301.3    237.6 / 237.3
4     ``first_a`` to a lane's ``pre_1``             268.1 / 267.5    204.1 / 203.5
5     ``pivblk`` to ``b_1``, data                   232.7 / 232.2    168.7 / 168.2
5     a lane's ``res`` to ``b_1``, forwarded        93.6 / 90.9      29.6 / 26.9
5     ``u_seq.b_blk`` to ``b_1``, select            65.2 / 64.8      1.2 / 0.8
===== ============================================= ================ ================

Row 1 is the worst input of any covariance bank (the address and enable
pins alone keep +197.1 ps at 833 ps on release 1.0). The data stages keep at
least 116 ps. The tightest stage is the sequencer's select into the central
stage, a fan-out to the operand registers of all six lanes with +0.8 ps on
release 1.1. The five cycles stay, since the schedule depends on them.

Ports
-----

The port budgets count from the mean clock arrival of the registers: the
constraints apply them at the register nearest the mean
(``u_engine.g_lane[4].u_lane.acc_i[1][42]`` in release 1.0, 330.7 ps late at
the slow corner). The budgets outside stay, so the part of the cycle inside
the block shrinks by the whole 64 ps.

=================================================== ========= ========= =========
Release 1.0, slow corner, ps                        smp in    ready in  wgt out
=================================================== ========= ========= =========
Block side at 769 ps                                394.0     439.0     439.0
Setup uncertainty                                   -25.0     -25.0     -25.0
Reference clock late against capture clock early    -48.9     -114.0    none
Launch clock late against reference                 none      none      -1.7
Setup time at the capture pin                       -46.0     -78.9     none
Left for the path inside the block                  274.1     221.1     412.3
Path                                                176.3     133.8     211.4
Margin at 769 ps, release 1.0                       +97.8     +87.3     +200.9
Margin at 769 ps, release 1.1                       +96.9     +79.6     +182.2
=================================================== ========= ========= =========

``wgt_ready``, the load enable of the weight output registers, ends on a
clock gate whose clock pin is reached at 216.7 ps, 114.0 ps before the
reference register. Hold at the ports does not depend on the period (samples
+10.5 ps and +9.5 ps at the fast corner). The register port's clock is
unchanged, with +1,822.6 ps in and +1,702.6 ps out (release 1.1).

Crossings
---------

Every signal between the clocks is bounded by one core period without clock
latency, now 769 ps. The paths are short. At 769 ps release 1.1 keeps
+571.6 ps from ``clk_reg`` into the core, +606.7 ps the other way, +534.7 ps
from the reset pins, +507.7 ps from ``scan_in`` and +377.9 ps to
``scan_out``, and release 1.0 is within 0.1 ps of these. The synchronizers
in ``clk_core`` get 64 ps less time to resolve. The kit gives no
metastability data, so their failure rate was not computed.

Hold at the fast corner
-----------------------

The timer gives +10.2 ps of hold at the fast corner on release 1.0 and
+9.1 ps on release 1.1 (sign-off: +9.7 and +8.7 ps), with 5,837 and 5,861
hold buffers (486.3 and 488.1 um2, about 3% of the cell area). SLVT cells are
faster at the fast corner too. In the kit's Liberty (20 ps input slew, 2 fF)
a BUFx2, INVx1, NAND2x1, FAx1, OA21x2 or SDFHx1 in SLVT takes 0.84 to 0.87
of its LVT delay and 0.68 to 0.72 of its RVT delay, so a short path made SLVT
loses 13 to 32% of its delay. SLVT goes only onto paths that fail setup, and
their endpoints have hold slack to spare. Of the endpoints that fail at
769 ps, the least hold slack at the fast corner is +25.1 ps on release 1.0
(5 under 30 ps) and +18.4 ps on release 1.1 (13 under 30 ps), so the padding
is estimated to grow by tens of buffers. Hold repair runs again after every
setup repair, with LVT and RVT cells only.

That estimate holds only for the logic. An SLVT flop would shorten every path
that it launches, not only the failing one, and lengthen the hold time of
every path that it captures: at the fast corner an SDFHx1 takes 43.8 ps from
clock to output in RVT and 30.1 ps in SLVT, and its hold time rises from 0.7
to 6.1 ps (20 ps slews, 2 fF). On the endpoint with +18.4 ps above, swapping
its two RVT flops alone would leave -0.7 ps, and the scan links from each
output to the next scan input would shorten too. Flops and clock gates
therefore stay out of SLVT, and setup repair swaps only combinational cells.
Each layout stage's timing report gives the hold buffers that it added.

Clock tree
----------

Neither limit depends on the period. Measured without derates, as the clock
check measures them:

================================== ================= =================
Slow corner                        Release 1.0       Release 1.1
================================== ================= =================
Insertion, latest sink             350.1 ps          350.5 ps
Skew, SRAM clock pins included     52.7 ps           52.7 ps
Skew, registers only               42.0 ps           42.5 ps
Skew inside one lane               27.1 to 39.9 ps   27.3 to 40.8 ps
================================== ================= =================

The latest sink is the clock pin of the pilot buffer ``g_stream[1].g_set[1]``
in both. In release 1.1 the registers of every lane (1,384 each) share only
the root buffer and the first-level buffer and spread over two or three
third-level branches, and in release 1.0 all but lane 5 do the same. The
derates act on the whole unshared part of the two clock paths. The tree of
release 2.0 is built to this plan:

* **Lanes on branches of their own.** Before the tree is built, the
  clock-tree stage finds each lane's clock gates by query (every gate whose
  clock reaches a register under ``u_engine.g_lane[n]``) and hangs them and
  the lane's ungated registers on one buffer (BUFx24) at their centre. The
  tree builder keeps that buffer and builds the lane's tree below it, with
  copies of it barred, since copies went to other branches and undid the
  grouping. The stage then reports the deepest tree cell that all of a
  lane's registers share (``cts/clock_branches.rpt``) and fails when that is
  the first-level buffer or the root. Each lane adds one cell to its clock
  path, which the tree builder balances at the same depth, so the
  insertion grows by the difference only.
* **The tree judged on the routed layout.** The clock check (insertion at
  most 380 ps, skew at most 60 ps with the SRAM clock pins, as the own checks
  measure them) runs on the routed layout with the route stage's extraction,
  in continuous integration for the grade, and again on the final layout.
  On the tree stage's estimated wires it read 40 ps more insertion than the
  same tree once routed (386.7 against 346.7 ps in run g1300-trial-4), so it
  does not judge the tree there.
* **Hold buffers off setup-critical paths.** Hold repair keeps the setup
  slack of every path that it touches, sizes cells where a buffer would
  take setup slack, and pads only ends below the hold margin (10 ps). The
  run record counts the hold buffers on the worst setup paths of the
  grade's layout.
* **Useful skew inside the limit.** The tree builder trades skew for slack
  only within its 40 ps bound, which leaves the 60 ps limit room for the
  SRAM clock pins and routing. No further useful skew is set.
* **SRAM clocks as in release 1.0**, each on a buffer of its own fed from
  the net above the nearest leaf buffer.

Three trial layouts of the grade decided the tree (``runs/grade-1300.rst``):
the flow of release 1.0 with SLVT for setup repair, the lane branches with
copies allowed, and the lane branches with copies barred and flops kept out
of SLVT. The last is the grade's tree.

SLVT allowance
--------------

The limit is 25% of the standard cells, for the leakage of a sealed outdoor
unit. Release 1.1 has no SLVT cell, and its final DEF holds 99,689 standard
cells without fill and tap cells (28,297 LVT, 71,392 RVT), so 25% is about
24,900 cells at the same size. Synthesis maps to LVT and RVT only, as before.
The layout reads the SLVT libraries too but keeps them out of every step
except setup repair (after the clock tree, at global routing and in the
timing ECO after routing), which swaps cells on the paths that fail, never
wholesale, and the VT check holds the share. The paths that fail at 769 ps on
release 1.1 run through 6,217 distinct cells (4,432 LVT, 1,784 RVT), and
those within 20 ps of failing (1,514 endpoints) through 8,916, which would be
6.2% and 8.9% of the cells if every one were swapped. At the slow corner the six cells above in SLVT take 0.80 to
0.84 of their LVT delay and 0.59 to 0.67 of their RVT delay, so a lane path
with about 640 ps of LVT logic would gain an estimated 100 ps if swapped
whole, against the 40.8 ps it lacks.

Power and IR drop
-----------------

Release 1.1 draws 128.8 mW on the workload at the typical corner, with static
IR drop of 0.93% on VDD and 1.45% on VSS (release-1.1). Of release 1.0's
128.7 mW (closure-2), 2.37 mW is leakage, 2.32 mW of it from the 18 SRAM
models (128.9 uW each in their Liberty). Release 1.1 is taken to split the
same way. The activity per cycle stays, so the dynamic power scales with the
clock.

=============================== ================= ==========================
Figure                          Release 1.1       Release 2.0, estimate
=============================== ================= ==========================
Dynamic power                   126.4 mW          136.9 mW (x 833 / 769)
Leakage, typical corner         2.4 mW            2.4 to 2.7 mW
Total                           128.8 mW          about 140 mW
Power density                   3.3 W/mm2         3.6 W/mm2
Static IR drop, VDD / VSS       0.93% / 1.45%     1.01% / 1.57%
=============================== ================= ==========================

The limits keep the specification's 1.5 mW for each SRAM macro accessed every
cycle. At the same energy per access, a macro accessed every 769 ps draws
1.5 x 833 / 769 = 1.63 mW, 29.3 mW for the 18 macros instead of 27.0 mW.
Sign-off's IR drop check uses the locked 1.5 mW, so its figure is low by
about 2.3 mW of 140 mW, an estimated 0.03% of VDD on either rail, which the
3% limit covers many times.

An SLVT cell leaks about 10 times its LVT twin and 94 to 100 times its RVT
twin (typical-corner Liberty of the six cells above), and the upper leakage
figure takes the full 25% as SLVT. The IR figures scale the drops with the
total power, which overstates them if sign-off keeps the SRAMs at the
specification's fixed 1.5 mW. At the slow corner (0.63 V, 100 C) an SLVT BUFx2 leaks 41.0 nW and an SLVT
SDFHx1 80.8 nW, against 6.8 and 13.2 nW at the typical corner, so 25% of the
cells in SLVT would leak an estimated 1.0 to 2.0 mW at 100 C. The grade's run
record gives the leakage of its own SLVT count at both corners.

The bench is that of release 1.1, locked for the grade: the same twelve runs
and the lane clip bench. Sign-off gives every run ``+period_ns`` from the
grade's design description, so ``clk_core`` runs at 0.769 ns against
``clk_reg`` at 4.0 ns.

What stays
----------

* The outline, 225.72 x 173.61 um, with its core, rows and sites. Synthesis
  at 769 ps gives about 4% more cells than at 833 ps (89,424 against 86,222
  in its own count), so the scan netlist fills 58.4% of the core at the
  floorplan against 56% for release 1.0, and the floorplan check holds the
  grade to 58 +- 2%.
* The macro placement of :doc:`floorplan`. No read or write path of an SRAM
  fails at 769 ps, so no macro moves.
* The pins of release 1.0, on the same edges and layers at the same
  positions, so that a top placed for release 1.0 or 1.1 takes release 2.0.
  The pin placer spreads each interface over its edge by the netlist, which
  put 261 of the grade's 363 pins elsewhere in its first sign-off run, so the
  grade's floorplan places every signal pin from a table of release 1.0's
  final DEF (``flow/pins_release_1.0.tsv``, written by
  ``scripts/pin_reference.py``), and its hand-off compares every pin with
  that DEF again.
* Full scan in 16 chains, stitched by location after placement and balanced
  again to within one flop, 15 on ``clk_core`` and one on ``clk_reg``.
* Clock gating as in release 1.0, each gate forced open in reset and its test
  enable on ``scan_en``.
* Signal routing on M2 to M7, the M8 and M9 supply mesh and the bump sites.

Budgets at 833 and 769 ps
-------------------------

Margins on release 1.0 and release 1.1, slow corner, setup unless named. The
budget is the cycle, or for a port the block side of it.

================================ ====== ====== ================= =================
Path                             833    769    Margin at 833     Margin at 769
================================ ====== ====== ================= =================
Lane multiplier stages           833    769    +23.2 / +23.5     -40.8 / -40.5
rsqrt bit step                   833    769    +28.8 / +28.8     -35.2 / -35.2
Correlator accumulators          833    769    +30.6 / +30.6     -33.4 / -33.4
Lane round and saturate          833    769    +51.2 / +29.7     -12.8 / -34.3
Accumulate stage inputs          833    769    +58.8 / +52.3     -5.2 / -11.7
Register file read (1.1)         833    769    none / +22.0      none / -42.0
Lane clip detector (1.1)         833    769    none / +33.3      none / -30.7
Accumulate loop                  833    769    +82.4 / +79.9     +18.4 / +15.9
Crossbar, central select         833    769    +65.2 / +64.8     +1.2 / +0.8
Crossbar, data stages            833    769    +180.0 / +179.7   +116.0 / +115.7
SRAM read into ``bank_q``        833    769    +454.0 / +451.7   +390.0 / +387.7
SRAM address, taps bank          833    769    +96.3 / +88.6     +32.3 / +24.6
``smp_*`` in                     458    394    +161.8 / +160.9   +97.8 / +96.9
``wgt_ready`` in                 503    439    +151.3 / +143.6   +87.3 / +79.6
``wgt_*`` out                    503    439    +264.9 / +246.2   +200.9 / +182.2
``clk_reg`` into the core        833    769    +635.7 / +635.6   +571.7 / +571.6
Hold, fast corner                none   none   +10.2 / +9.1      the same
Insertion, limit 380 ps          none   none   350.1 / 350.5     the same
Skew, limit 60 ps                none   none   52.7 / 52.7       the same
================================ ====== ====== ================= =================

Risks
-----

The worst first:

#. **Lane multiplier stages**, 40.8 ps short over about 495 endpoints, more
   than half of those that fail. The schedule fixes the lane's six stages, so
   they must close through shared clock branches, SLVT and sizing.
#. **Register file read of release 1.1**, 42.0 ps short on 15 endpoints, the
   worst group of release 1.1. The ECO copied the read multiplexer's cone
   next to the cells of release 1.0. Synthesized again as one netlist, the
   multiplexer is placed with its registers, and setup repair takes it like
   any other path. A register stage on the read data would also serve, since
   the data is held until the acknowledge crosses to ``clk_reg``, but it
   would change the RTL, which is kept unless a report shows the path
   cannot close.
#. **Recurrences outside the lanes**, the rsqrt bit step (35.2 ps short, at a
   fixed ``LAT_RSQRT`` of 18) and the correlator accumulators (33.4 ps short
   over 212 endpoints).
#. **Clock tree.** The lane grouping is new to this flow and may cost some of
   the 29.5 ps of insertion left, and 7.3 ps of skew is left for useful skew.
#. **Accumulate stage.** The loop meets 769 ps by 15.9 ps on release 1.1, but
   its select and load inputs lack 11.7 ps, and the loop cannot be split.
#. **Crossbar select**, +0.8 ps at 769 ps on release 1.1, a fan-out to six
   lanes that repair must buffer without adding a stage.
#. **Hold** at the fast corner after the SLVT swaps, at the 13 failing
   endpoints of release 1.1 with under 30 ps of hold slack.
#. **Power and IR drop**, estimated at about 140 mW and 1.57% on VSS against
   3%, with leakage at 100 C not estimated.
