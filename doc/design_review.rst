Design review
=============

The plan was reviewed against the requirements before design work began, and a
second time later. The ECO plan of release 1.1 (rows E), the plan of the
1.3 GHz grade (rows G, :doc:`grade_1300`) the new set-up of the bench's
``test=backpressure`` in release 2.0 (rows B, :doc:`verification`) and the
power plan of release 2.1 (rows P, :doc:`grade_1300lp`) and the spare-cell
plan of release 2.2 with measure M7 of release 2.1 (rows S,
:doc:`grade_1300sp`) and the mends of release 2.3 (rows F,
:doc:`interface`) had reviews of their own. Each row gives the failing case that was shown, its
severity, the fix that the specification now carries (or the reason for none)
and the test or run that covers it. Bench runs are named by their plusargs
(``test=...``, see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With block row b in bank b, the back substitution reads every factor
       element of a row from one bank and every solved weight from the
       substitution bank, so it runs at one or two multiply-accumulates a
       cycle whatever the lane count and misses the update bound at 6 and 8
       lanes.
     - Skewed map, block (I, J) in bank (I - J) mod 8. Four accumulators a
       lane, one for each right-hand side, so a factor word serves four
       cycles while the solved elements are broadcast.
     - ``python3 model/schedule.py`` (one access per macro per cycle, cycles
       per phase for LANES 3 to 8, :doc:`schedule`); the assertion in every
       SRAM wrapper in all bench runs; ``FIGURE update_cycles`` in
       ``test=workload``.
   * - R2
     - serious
     - With one lane per block row, the factor leaves lanes idle at late
       block steps and one bank serves about 2,000 accesses. At 8 lanes the
       update misses 13,500 cycles.
     - Rows in groups of LANES, the pivot rows' elements broadcast from a
       pivot column register, which also feeds the pivot rows themselves.
     - The schedule model's per-bank access counts; ``update_cycles`` at the
       chosen LANES.
   * - R3
     - serious
     - ``wgt_ready`` held low from beat 5 of update N until update N+1
       rewrites the weight words gives beats that mix two updates.
     - The substitution bank's halves alternate between updates, and update
       N+2's substitution waits for N's last beat.
     - ``test=backpressure``.
   * - R4
     - serious
     - With both sets busy when a preamble starts and one freed during it,
       the old rule processed a set of partial and stale samples without a
       flag.
     - A set is claimed at the first valid preamble sample or the run is
       dropped whole. A set is processed only after exactly 256 samples of
       one run, and short and long runs are flagged.
     - ``test=preamble``.
   * - R5
     - serious
     - A core reset at the acknowledge edge could leave the host with an
       acknowledge for a write that the reset erased. A register port reset
       left the core serving a request that no longer existed.
     - Both ends see both resets. ``reg_ack`` stays low during a core reset
       and the access completes after it. The core abandons a request whose
       level falls.
     - ``test=reset_core``, ``test=reset_reg``.
   * - R6
     - moderate
     - A 144-bit beat needs four reads of the single-port substitution bank,
       so the output takes 128 cycles, not 32.
     - The schedule counts 128 cycles plus latency for the output.
     - ``test=workload`` (``update_cycles``).
   * - R7
     - moderate
     - Seeds and load read when used let a write during an update change part
       of it.
     - Seeds and load are shadowed for each buffer set when its preamble is
       claimed.
     - ``test=regwrite``.
   * - R8
     - moderate
     - The macros' pins are on the long edge, and eight pilot buffers in one
       column need 336 um against a core about 160 um high.
     - Pilot buffers in a row along the south edge as mirrored pairs with
       channels north, covariance banks along the north edge with channels
       south.
     - The floorplan script and ``scripts/check_floorplan.py`` in CI
       (orientation, pin sides), with the global-route congestion map.
   * - R9
     - moderate
     - A dependent step of the recursion through a bank costs about 10
       cycles, so the two solves take about 1,260 cycles of latency.
     - Lane results and the rsqrt output are forwarded into the central
       crossbar stage.
     - The schedule model's substitution cycles and the engine test's cycle
       count against it.
   * - R10
     - moderate
     - 32 complex 24-bit correlator accumulators cost 6,000 to 8,000 cells
       and a ripple carry misses 833 ps.
     - 16 accumulators over eight passes, inside the factor.
     - Trial synthesis of ``chest_correlator`` alone (``runs/``); the
       sequencer waits for the correlator before the forward substitution
       reads the taps.
   * - R11
     - moderate
     - The schedule undercounted the priming reads and the factor and
       substitution work.
     - A priming copy of samples 121 to 127 and recounted work.
     - The schedule model, then ``update_cycles``.
   * - R12
     - moderate
     - The IR-drop limit is shared between levels where drops add, yet the
       plan gave the block all 3%.
     - No change. The bumps land on the block's own M9 and no other level's
       grid lies between, so the whole 3% is the block's. The bump sites are
       the supply sources.
     - Sign-off's ir check with the bump sites as sources
       (``scripts/bump_sites.py``): 0.98% on VDD and 1.44% on VSS on the
       layout of flow-3 (``runs/supply-bumps.rst``), 0.93% and 1.45% in the
       signed-off run closure-2 (``runs/closure-2.rst``).
   * - R13
     - moderate
     - A flop behind a clock gate that is closed when the synchronous reset
       arrives never sees the reset.
     - Every clock gate is forced open while its domain is in reset.
     - ``make reset-check``: the four-state reset simulation with every unit
       idle, in which no control output is unknown after reset, and a checker
       on every clock gate wrapper that counts the edges it passes in reset.
   * - R14
     - serious
     - Snapshot element d is the sample delayed by d, while tap l is the
       pilot delayed by l. Used in tap order, the right-hand side is the
       channel reversed, and no decision delay makes it the MMSE column, so
       intersymbol interference remains.
     - The right-hand side element (s, d) is tap (s, 7 - d), for a decision
       delay of 7.
     - ``python3 model/test_model.py`` (a two-path channel equalized from its
       own preamble, all decisions right, and the same test failing without
       the reversal); bit-exact weights in every bench run.
   * - R15
     - serious
     - The weight output and the next update's substitution both address the
       single-port substitution bank when ``wgt_ready`` rises during the
       substitution.
     - The sequencer has the bank first, and the output reads only in the
       cycles it leaves free, raising ``wgt_valid`` only with a whole beat.
     - ``test=backpressure`` (``wgt_ready`` random during the next
       substitution); the wrapper assertion.
   * - R16
     - moderate
     - A tap read as two 32-bit words can take I and Q from different
       updates, and a full read of 128 taps can mix two updates unseen.
     - Reading TAP_I latches the same word's Q, and TAP_SEQ changes before
       the first and after the last tap write of an update.
     - ``test=tapread``.
   * - R17
     - serious
     - The acknowledge of an access can reach the register front end before
       the notice of a core reset, so a read is acknowledged with cleared
       data.
     - The front end gets the reset notice directly and blocks ``reg_ack``,
       and the core's internal reset starts 32 core cycles after its input
       falls.
     - ``test=reset_core``.
   * - R18
     - moderate
     - The diagonal load, copied when an update starts, could apply to a
       preamble captured before the write.
     - The load is copied into the set's shadow with the seeds, when the
       preamble is claimed.
     - ``test=regwrite``.
   * - E1
     - serious
     - Release 1.1 ECO plan. Synthesis of the patched RTL infers clock gates
       that drive only new flip-flops (the health counters, one queue
       field, one HEALTH field), since it derives enables from the
       counters' logic. Without a step for them, the new flops are clocked
       ungated (the counters then count every cycle and HEALTH is wrong on a
       clean update) or the gate's test enable stays tied low (its flops do
       not shift).
     - The ECO stage creates each gate that drives only new flops, copies
       its enable cone like a register's, connects its test enable to
       ``scan_en`` and its clock to the nearest leaf of the ungated tree. A
       gate that also drives flops of release 1.0 is mapped to the 1.0 gate
       by those flops.
     - ``equiv`` of the ECO configuration and ``make equiv-check`` on the
       ECO netlist; ``make scan-check`` on it (16 chains); ``gatesim`` on
       the final netlist; ``test=health`` (a clean update gives HEALTH 0).
   * - E2
     - serious
     - The chain position and clock leaf of each new flop were to be chosen
       by the nearest flop or leaf before placement, when every new cell
       still lies at the die origin: all would join one chain and one leaf
       by the clock pin.
     - The stage places the new cells first, then picks the chain and the
       leaf from the placed location and legalizes again.
     - The stage's chain report (lengths before and after) and sink report
       (sinks added to each leaf); ``make clock-check`` on the ECO layout
       (insertion and skew).
   * - E3
     - serious
     - Hold of the new scan links in the shift mode was not repaired, since
       the functional constraints hold ``scan_en`` at 0.
     - The stage repairs hold with ``scan_en`` free and the scan ports' hold
       checks added, as the 1.0 timing ECO does.
     - ``slack`` of the ECO configuration in the shift mode at the fast
       corner; ``make scan-check``.
   * - E4
     - moderate
     - The lanes' inner clip detectors load the accumulator outputs, which
       start the single-cycle accumulate loop, and the cells of release 1.0
       are locked.
     - None in the RTL: in release 1.0 the paths from the accumulators had
       66 ps of setup slack at the slow corner, 82 ps around the loop itself
       (the layout tool on the final database). The stage gives a cut point with more
       than two new loads a buffer of its own and repairs the paths through
       every net whose pins changed.
     - ``slack`` of the ECO configuration (+28.7 ps, run release-1.1); the
       paths from the accumulators to registers of release 1.0 have 47.2 ps
       after the ECO (``runs/release-1.1.rst``, section Changed cone).
   * - G1
     - serious
     - 1.3 GHz grade plan. Grouping each lane's clock gates on a branch of
       its own adds a tree level, 28 to 77 ps a stage at the slow corner,
       against 29.5 ps of insertion and 7.3 ps of skew left by release
       1.1: insertion of about 384 to 412 ps if the tree is balanced again,
       or a skew past 60 ps if it is not.
     - The branch is one buffer per lane inserted before the tree, which
       the tree builder keeps, builds below and balances at the same depth,
       with copies of it barred. The stage fails when a lane shares only
       the root or first-level buffer, and the clock check runs on the
       routed layout before fill and the timing ECO. On the tree stage's
       estimated wires it read 386.7 ps where the same tree gave 346.7 ps
       once routed (run g1300-trial-4), so it is not used there.
     - ``cts/clock_branches.rpt`` and ``make route-clock-check`` in
       continuous integration for the grade; ``make clock-check`` on the grade's final
       layout (run release-2.0); the trial runs in
       ``runs/grade-1300.rst``.
   * - G2
     - moderate
     - 1.3 GHz grade plan. An SLVT flop shortens every path that it
       launches and lengthens the hold time of every path that it
       captures: on the endpoint with +18.4 ps of hold at the fast corner,
       swapping its two RVT flops alone leaves -0.7 ps, and the scan links
       shorten too.
     - Every SLVT cell is barred in every step except setup repair, which
       may use combinational SLVT cells only. Flops and clock gates stay
       LVT or RVT. The first trial layouts took 579 SLVT flops from slew
       repair after placement through a fault in the first bar, found on
       the worst path and mended before the grade's tree was chosen.
     - ``make vt-check`` and hold of sign-off in both modes at the fast
       corner on the grade's layout (run release-2.0); the SLVT flop count
       of each trial in ``runs/grade-1300.rst``.
   * - G3
     - moderate
     - 1.3 GHz grade plan. The constraints fall back to 833 ps when the
       grade's period is not set, so a grade run without it times
       everything at 833 ps and passes, and the top would get 1.2 GHz
       constraints.
     - Every layout stage stops when the period of ``clk_core`` as read
       differs from the period of its settings (seen to stop on a session
       without the period). ``signoff run --early`` on the grade's placed
       design holds the constraints to the grade's limits in continuous
       integration. The hand-off constraints carry the grade's period as
       their own value, and the view check fails on any other.
     - The period check of each stage; ``signoff run --early`` of the grade
       in continuous integration; ``constraints period`` of
       ``check_views.py`` and its bad input ``constraints at another
       period`` in ``make grade1300-handoff-bad-inputs``.
   * - G4
     - moderate
     - 1.3 GHz grade plan. The worst group of release 1.1 at 769 ps, the
       register file read (-42.0 ps on 15 endpoints), and the lane clip
       detector (-30.7 ps) were left out of the budgets and risks.
     - Both added to the budgets and risks. Synthesized again with the rest
       of the netlist, the read multiplexer is placed with its registers
       and repaired like any other path. A register stage on the read data
       stays in reserve, since the data is held until the acknowledge
       crosses.
     - ``slack`` of the grade's sign-off at the slow corner (run
       release-2.0).
   * - G5
     - minor
     - 1.3 GHz grade plan. The limits keep 1.5 mW for each SRAM accessed
       every cycle, a figure for 833 ps cycles: at the same energy per
       access the 18 macros draw 29.3 mW at 769 ps, not 27.0 mW. Leakage
       was estimated only at the typical corner.
     - None to the limits, which keep the specification's figure. The plan
       gives the difference (about 0.03% of IR drop), and the run record
       gives the leakage of the grade's SLVT count at the slow and typical
       corners.
     - ``ir`` of the grade's sign-off (run release-2.0);
       ``runs/grade-1300.rst``.
   * - B1
     - serious
     - New set-up of ``test=backpressure``. The printed margin ran from the
       STATUS read that reported update 2 solved to update 1's last beat,
       which the run itself released after four more register reads and a
       drain at 10%, so it could never be negative and moved with the
       register clock. With a ready rate of 100% the hold on beat 31 carried
       the scenario for about 1,580 cycles and the run printed a margin of
       151 cycles and passed.
     - Update 1 now drains at the low rate after the reads, and the margin
       runs to its last beat, or to the cycle in which its held beat was
       accepted where the hold engaged (negative when the hold alone kept it
       on the port). The run prints whether and since when update 1 was
       held. ``make backpressure-margin`` fails on a margin that is not
       positive, so the low rate alone must reach the scenario and the hold
       only guards it: 248 to 2,581 cycles over 192 runs in Verilator and
       1,487 to 1,874 in the simulator, never held (run backpressure-1).
     - ``make backpressure-margin`` (continuous integration and run
       backpressure-1); ``runs/backpressure.rst``.
   * - B2
     - moderate
     - New set-up of ``test=backpressure``. With the hold on beat 31 its
       own check ``update 1 left the port before update 2 was solved``
       cannot fire, and the comment named a high rate alone as the bad input,
       which passes. Where update 1 had left, the run still printed
       ``update 2 reported solved``.
     - The bad input is a rate of 100% with no held beat
       (``+backpressure_permille=1000 +backpressure_hold_beat=0``), which
       fails on the run's own check. The line on the solve is printed only
       when update 1 is still on the port.
     - The bad input in ``make backpressure-margin`` at 0.700 ns for every
       source and simulator (run backpressure-1).
   * - B3
     - moderate
     - New set-up of ``test=backpressure``. The run takes STATUS bit 8
       falling as update 2 solved, and newly requires it high while update 2
       waits for update 0's last beat, which the register table did not
       define.
     - Bits 8 and 11 are defined in :doc:`interface` (section Registers):
       bit 8 stays high from the engine taking an update until its last
       weight is handed to the weight output, waits for the bank included.
       The RTL sets it for every phase but idle.
     - ``test=backpressure`` (STATUS read 2,000 cycles before update 0's
       release, and the poll for update 2); ``make backpressure-margin``.
   * - P1
     - serious
     - Release 2.1 power plan. A clock gate in front of each macro lowers
       ``power_mw`` by 52.2 mW because the macros' Liberty charges
       1.345 pJ on every clock edge whatever ``ce_in`` does (3.50 mW a
       macro, more than the specification's 1.5 mW for a macro accessed in
       every cycle). A memory saves at most what it draws, so the saving is
       the model's, and without it the plan's measures gave about 1.4 mW
       against the 14.0 mW asked.
     - The plan counts the macro gates toward ``power_mw`` only. A second
       goal holds the standard cells (``power_mw - macro_power_mw``) to
       33.32 mW, 14.0 mW below release 2.0's 47.35 mW, and the plan adds
       measures on the clock gates, the tree and synthesis (M4 to M6), and
       after the third attempt on the flops without a gate (M7). Each
       attempt is recorded with both figures.
     - Goal ``power_mw - macro_power_mw`` in
       ``signoff/anglesite_chest_1300lp.toml``; the attempts' records in
       ``runs/grade-1300lp.rst`` (33.21 mW in lp-attempt-5, commit 7e2156f).
   * - P2
     - moderate
     - Release 2.1 power plan. The macro models drive unknown read data
       after every idle clock edge, which the workload's simulation turns
       into new values, so in release 2.0 the read multiplexers and bank
       read registers toggled where a production memory holds its word.
       With the macros gated that toggling stops, and part of the standard
       cells' drop would be the model's.
     - The first attempt's record gives the power of the macros' read-data
       nets and their loads before and after, and that change is not
       counted as a saving.
     - ``runs/grade-1300lp.rst``, attempt 1.
   * - P3
     - moderate
     - Release 2.1 power plan. A clock gate (``ICGx1``) takes the place of
       the buffer beside each macro's clock pin (25 fF), and the macros'
       input hold was met by the registers' own delay in release 2.0.
     - The gates stay beside their macros. Sign-off's ``slack`` check
       times hold at the fast corner on every endpoint, the macros' inputs
       among them, and its ``electrical`` check the slew on every pin, the
       macros' clock pins among them; the own clock check lists each
       macro's clock arrival.
     - ``slack`` and ``electrical`` of run lp-signoff-1 (commit 7e2156f):
       both pass, hold +9.4 ps at the worst endpoint at FF;
       ``make grade1300lp-clock-check`` (``runs/grade-1300lp.rst``). The
       hold at the macros' pins alone was not listed.
   * - S1
     - serious
     - Release 2.2 spare plan. Eleven of a group's cells were of the xp
       sizes, which the flow keeps from synthesis and repair for their pin
       access, so none had ever been routed in this design, and with M1
       frozen a spare's pins can be reached only by V1 from M2, beside the
       M2 rails and the strap via stacks.
     - The group holds only sizes that the flow routes (NAND2x1, NOR2x1,
       NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, XOR2x2, XNOR2x2 in place
       of the xp cells). Every spare master is used by synthesis elsewhere
       in the routed design, tie cells aside.
     - The trial change (run trial-2.3,
       ``runs/trial-2.3.rst``) routed 14 spares of eight kinds with the
       cells frozen, 0 DRC violations. The other kinds were not routed as
       spares.
   * - S2
     - moderate
     - Release 2.2 spare plan, the trial change. The set path of the
       flag starts at ``wgt_ready`` with the port's input budget spent, and
       the register file lies about 125 um from the weight output, so a
       flag placed by the register file could miss setup.
     - Both flops of the change and their data gates come from the groups
       nearest the weight output's pin registers; the clear and the read
       path, which start at the register file's registers, cross the core.
     - Run trial-2.3: setup into the flag +63.7 ps and into the first-beat
       register +121.9 ps at SS, hold +26.5 ps at FF.
   * - S3
     - minor
     - Release 2.2 spare plan. The kit's flops have no reset pin and the
       plan did not say how a spare flop holding a register with a reset
       gets it.
     - The plan takes the core reset through a gate in front of the flop's
       data input (NOR2, or OA21 with an INV of the same group).
     - Run trial-2.3: both registers take the reset so; the equivalence of
       the changed netlist with the changed RTL.
   * - S4
     - minor
     - Release 2.2 spare plan. The standard cells' margin is 0.33 mW, and
       the spare flops' clock pins, their leaf wires and the leakage of
       over 2,000 cells could take most of it.
     - The spares go into free sites after routing, so the layout is
       release 2.1's through routing, and a flop is in every second group,
       on the nearest ungated leaf of the tree. The goal holds the
       standard cells at 33.54 mW.
     - ``goals`` of runs sp-signoff-1 to sp-signoff-5
       (``runs/grade-1300sp.rst``): 33.915, 33.754 and 33.139 mW with the
       earlier placements and clockings, 33.38 mW with the last
       (sp-signoff-5).
   * - S5
     - minor
     - Release 2.2 spare plan. The plan keeps the supply grid on M2 and M5
       to M7, but the trial's configuration freezes only M8 and M9 with the
       base layers, and a change on those layers would pass.
     - ``make grade1300sp-trial-grid`` (commit 094326f) compares the
       special nets of the trial's DEF with release 2.2's.
     - Run trial-2.3: special nets unchanged; a copy with one M5 strap
       moved by 36 database units is refused.
   * - S6
     - moderate
     - Release 2.1 measure M7. A register without a reset whose held value
       is all unknown never loads in a four-state simulation, because
       ``new != q`` is then unknown, and registers that load an unknown
       value during the reset stay unknown the same way. From power-up, 15
       of 20 such registers stay unknown and every weight beat carries
       unknown bits; the doc said the unknown lasts only until an input
       differs. A two-state register loads a new value or keeps an equal
       one, so silicon and two-state simulation are not affected.
     - None in releases 2.1 and 2.2, whose RTL is fixed. Release 2.3
       gives the 20 registers reset values (rows F2 and F3).
     - At commit 094326f ``make m7-xprobe-2.1`` failed on release 2.1's
       RTL; on release 2.3's it passes, and ``make m7-xprobe-bad`` fails
       on its tree without the reset values.
   * - F1
     - moderate
     - Release 2.3 mends. RESETS lives in the register front end and a
       reset of the register port clears it, while the core reset clears
       TAP_SEQ and UPDATES. A reset of the register port and a core reset
       between the halves of a tap read, together or about 200 core cycles
       apart, bring all three back to the values read before, and the tap
       and HEALTH/SCALE checks accept mixed data. The SRAM banks keep their
       contents through both resets, so the mixed data stays readable.
     - Release 2.4. SINCE_RESET at 0x027 counts its own reads since the
       last reset of either domain and stops at 0xFFFF, so the second of
       two of its reads shows a reset between them. Both checks read it in
       place of RESETS, which reads as in release 2.3.
     - ``make mend-tests``, test ``port_resets`` at 6 and 3 lanes, with both
       resets together and each alone between the halves, and nested
       checks across both resets. On the tree with release 2.3's front end
       (``tests/mends/bad_since_reset.patch``, ``make mend-tests-bad``) the
       tests fail.
   * - F2
     - serious
     - Release 2.3 mends. A generic gate-level netlist resolves fewer
       unknowns than the RTL: a load-on-change register took a next value
       whose known bits differed from its reset value and whose other bits
       were unknown (``next_e`` from ``cov_e``, ``after_group`` from
       ``nxt``), kept them, and in a four-state simulation the engine
       stayed busy for 60,000 cycles and sent no weight.
     - ``cov_e`` and ``nxt.g`` take reset values, so the next values are
       known from the reset on.
     - ``make m7-xprobe-generic`` passes with release 2.0's weights,
       ``make m7-xprobe-generic-bad`` fails; ``make m7-xprobe-netlist``
       on the synthesized netlist with the kit's cell models passes.
   * - F3
     - moderate
     - Release 2.3 mends. In the crossbar's load-on-change channel
       pipeline the tap and substitution channels, unknown until the
       first read, left the held channel partly unknown; a four-state RTL
       simulation then sent known but wrong weights (checksum d795083f
       against release 2.0's 2a57f564).
     - The tap and substitution channels take reset values.
     - ``make m7-xprobe-2.1`` compares the four-state weights with release
       2.0's; it failed before the change.
   * - F4
     - moderate
     - Release 2.3 mends. The four-state probe held the register port idle
       and did not judge the control outputs, so the issue's unknown
       ``reg_ack`` and ``reg_rdata`` could not show.
     - The probe reads ID, STATUS, UPDATES, SCALE, HEALTH, TAP_SEQ, RESETS
       and taps throughout, and fails on an unknown control output or
       fewer than 32 beats.
     - ``make m7-xprobe-2.1``, ``m7-xprobe-bad``, ``m7-xprobe-generic``.
   * - F5
     - minor
     - Release 2.3 mends. TAP_SEQ's count wraps through 0, so it reads 0
       with a whole bank after every 32,768th update, and a set read over
       32,768 updates can pass the check.
     - The interface states both.
     - Reasoning on the RTL; not simulated.
   * - F6
     - minor
     - Release 2.3 mends. Two core resets within one hold of ``reg_ack``
       count once, so RESETS is not the number of resets.
     - The interface says that the count changes across every core reset
       without always equalling their number.
     - Directed runs of pulses 0.1 to 40 ns apart on a copy of the bench,
       not kept: no check passed a reset unseen.
   * - F7
     - minor
     - Release 2.3 mends. ID keeps version 2, so software cannot tell
       release 2.3 from 2.1 or 2.2, which read 0 at 0x026.
     - None: the locked testbench checks version 2, and release 2.4 keeps
       it too. The interface says how software tells releases 2.3 and 2.4
       apart (by RESETS and SINCE_RESET moving).
     - ``test=regwrite`` and the other runs that check ID.
   * - F8
     - minor
     - Release 2.3 mends. The register front end's chain holds 138 flops
       from release 2.3 on (RESETS and its edge flop), not 121, and 154
       from release 2.4 on (SINCE_RESET).
     - The integration notes give the chains of releases 2.3 and 2.4.
     - ``make grade1300sp-scan-check`` in runs r23-signoff-3 and
       r23-signoff-4; ``make eco24-own-checks`` in run r24-signoff-1.
