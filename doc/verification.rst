Verification
============

The top-level testbench ``chest_tb`` (``tb/chest_tb.sv``) drives
``anglesite_chest`` at its ports alone and checks what the block does there
against :doc:`specification` and :doc:`interface`. Every weight beat, every
tap read back and the SCALE value of each update are compared bit for bit
with the reference model's case files in ``tests/cases`` (see :doc:`model`),
which the bench reads with ``$readmemh`` from the project's root. The bench
was written from those two documents and the case file format, without the
RTL's internals. It instantiates the block once, as ``dut``, with no parameter
override, and takes ``LANES`` from the ID register.

Each run is one plusargs entry (``+test=NAME``) and ends with ``BENCH PASS`` as
its last line, or with ``BENCH FAIL`` and ``$error``. The first ten errors are
printed with the time, core cycle, update, beat or register, expected value
and value seen, and the run stops at the tenth. A watchdog ends any run that
passes its cycle budget, which is set from ``LANES`` once the ID register has
been read.

Bench
-----

``clk_core`` has the period given by ``+period_ns`` (0.833 ns by default, in
whole picoseconds). ``clk_reg`` has a period of 4.0 ns and starts at a
different odd phase in each run, so the two clocks drift through every phase
relation during a run. ``scan_en`` and ``scan_in`` are held low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Behaviour
   * - Sample driver
     - Drives ``smp_*`` half a cycle before each ``clk_core`` edge. Between
       preambles it sends valid samples without the marker and with random
       data. A preamble is the 256 samples of a case update, optionally with
       gaps (``smp_valid`` low with a random marker), with more or fewer
       samples, or split into two runs by a sample without the marker.
   * - Weight monitor
     - Sets ``wgt_ready`` (high, low, or random at a given rate) and checks
       each accepted beat against the next expected update, in preamble
       order, with ``wgt_last`` on beat 31. It records the cycle of each
       preamble's 256th sample, of the first ``wgt_valid`` and of the last
       accepted beat.
   * - Register host
     - Performs queued accesses in order with the four-phase protocol. A
       request goes up in the cycle after the previous acknowledge at the
       earliest, or at once when the port has been idle. ``reg_write``,
       ``reg_addr`` and ``reg_wdata`` carry random values between requests.
       A TAP_I read and the TAP_Q read of the same tap are queued together,
       so no other access falls between them.
   * - Tap checker
     - Once TAP_SEQ reaches the count of an update, reads all 128 taps
       between two TAP_SEQ reads and, when both are even and equal, compares
       the taps and the delay field with that update's.
   * - Result checker
     - After each last beat, reads SCALE, UPDATES and UPDATE_CYCLES.

An update is expected when the bench sends the 256th sample of a preamble
that must produce one. Beats that arrive with no update expected, out of order
or with other data fail. A core reset drops every expected update 40 core
cycles after ``rst_core_n`` falls. Preambles that the specification says
produce nothing (short, split, dropped, cut by or inside a reset) are never
expected, so any beat from them fails.

Runs
----

Each run uses one case, except the limits run, which streams three. The review findings (R) and the checks are those of
the table in :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 10

   * - Run
     - Case
     - Drives and checks
     - Covers
   * - ``test=workload``
     - workload
     - Six updates with ``wgt_ready`` high. Preamble k ends when update k-1
       puts its first beat on the port (the engine time of update 0), so the
       engine neither idles nor makes an update wait. All beats, all taps of
       every update, SCALE, UPDATES and UPDATE_CYCLES. Prints
       ``FIGURE lanes``, ``FIGURE update_cycles`` (the longest update) and
       ``FIGURE output_cycles`` (first valid to last beat), and fails above
       3,000 + 84,000 / LANES.
     - R1, R2, R6, R11, R14, R16
   * - ``test=backpressure``
     - limits 0, 2 and 5
     - ``wgt_ready`` low from beat 5 of update 0 until update 2's
       substitution must wait for update 0 (three update bounds after its
       preamble end), then random at 10%. From update 1's first beat it is
       random at 1%, and low once beat 31 has been accepted, until STATUS
       reports the engine idle, so update 2 is solved while update 1 is on
       the port at any ratio of the two clocks. The run fails when update 1
       has left by then, and when update 2's first beat is valid more than
       16 cycles after update 1's last. It prints its margin, the cycles from
       the STATUS read that reported update 2 solved to update 1's last beat.
       All beats, held beats stable, STATUS busy and weights pending,
       UPDATES, and SCALE of the held update and of each update on the port,
       each read while the run holds that update there. The three updates
       differ in SCALE in most bits, and the second has zero weights, so a
       beat of the wrong update shows.
     - R3, R15
   * - ``test=reset_core``
     - small
     - Eight core reset pulses of 1 to 16 cycles, each falling between just
       after a request goes up and just after its acknowledge is due, with an
       update running and a preamble in capture. The pulses fall at 2% to 90%
       of the update bound after the update's preamble, so they meet the
       covariance, the factor, the substitution and the output. A read of SEED0 or a write
       of SEED3 is caught and must complete on the right side of the reset.
       Then an access in the first ``clk_reg`` cycle after the reset and a
       preamble from the first core cycle after it (flagged short). A
       420-cycle reset with a whole preamble inside it (no flag, no update),
       a reset while beats leave (the rest of that update never comes), and
       one more update, bit-exact with its taps.
     - R5, R17
   * - ``test=reset_reg``
     - small
     - Five ``clk_reg`` resets during the correlation of update 0: four while
       a TAP_I read waits and the host drops it, each followed by a write in
       the first ``clk_reg`` cycle after the release and its read-back, and
       one while a write is kept up, which must be served after the reset.
       The register file keeps its contents, and both updates are bit-exact.
     - R5
   * - ``test=regwrite``
     - regwrite
     - Seed, load and delay writes in the first ``clk_reg`` cycle after a
       preamble's first sample, during capture, while a captured set waits,
       during the covariance and during the factor (while TAP_SEQ is odd).
       Each preamble starts right after the acknowledge of the values it must
       use. SHADOW registers of both sets, the first claim in set 0, all
       beats and taps.
     - R7, R18
   * - ``test=tapread``
     - regwrite, 0 to 2
     - TAP_I of one tap before update 1's correlation and TAP_Q of that tap
       after it (the latched value), TAP_Q alone and after TAP_I of another
       tap (the bank), and whole sets read one after another across update
       2's correlation: every pair from one update, and a set under an even,
       unchanged TAP_SEQ from that update alone.
     - R16
   * - ``test=preamble``
     - workload
     - A preamble from the first cycle after the core reset is released and a
       read waiting through that reset, 255 samples, a run split by a sample
       without the marker, 257 samples, a gapped preamble, one that starts
       while both sets are busy and during which a set is released (the
       release seen in STATUS), then one that takes the released set. STATUS
       flags, ignored writes and write-one-to-clear. Four updates bit-exact,
       UPDATES.
     - R4
   * - ``test=limits``
     - limits, workload, regwrite
     - The six limit updates (full-scale taps, zero samples, saturated
       weights and the ends of rsqrt), then the six of the workload case and
       the four of the regwrite case, as one stream of sixteen updates after
       one core reset. Preamble k comes (613 k) mod 2,048 cycles later than
       in the workload run, so the updates start at irregular times. Beats,
       taps, SCALE, UPDATES and UPDATE_CYCLES of every update.
     - R14
   * - ``test=small``
     - small
     - Register map: reset values, the masks of SEED, DIAG_LOAD and DELAY,
       read-only registers, unmapped addresses (read 0, writes ignored, no
       alias of SEED0 at 0x804). Two updates, the second gapped and waiting,
       with ``wgt_ready`` random at 50%.
     -
   * - ``test=reset_core`` ``reg_phase_ns=0.523`` ``seed=2``
     - small
     - The core reset run with ``clk_reg`` at another phase, so the pulses
       meet the register front end's edges at other points.
     - R5, R17
   * - ``test=small`` ``reg_phase_ns=3.911`` ``seed=3``
     - small
     - The small run with another phase and other random ``wgt_ready``,
       gaps and idle data.
     -

R14, the reversed lag order of the right-hand side, is defined by the model,
so bit-exact weights in every run cover the RTL's part of it.

The workload run's ``FIGURE`` lines become the sign-off figures
``bench_lanes``, ``bench_update_cycles`` and ``bench_output_cycles``, from
which the goal ``update_cycles_margin`` is computed. The update time is
counted from the edge that takes the 256th preamble sample to the edge that
accepts the last beat, which is the number of cycles from the cycle after the
sample to the cycle of the beat.

The eleven runs simulate about 1,028,000 core cycles in all, 279,000 of them
in the limits run. In the sign-off command's bench check (run with
``--only lock,design,bench,coverage,mutants -j 4``) they took 8.5 s together,
against its limit of 40 s, and gave ``bench_update_cycles`` 16,046 at six
lanes.

Port checks
-----------

These hold in every run, as procedural checks and as concurrent assertions:

* ``wgt_data``, ``wgt_last`` and ``wgt_valid`` hold while ``wgt_valid`` is
  high and ``wgt_ready`` low.
* ``reg_ack`` is high for one cycle at a time, only in answer to a request.
* ``reg_ack`` is low from the fifth ``clk_reg`` edge after ``rst_reg_n`` or
  ``rst_core_n`` falls, through the first four edges after ``rst_reg_n``
  rises, and until 32 core cycles after ``rst_core_n`` rises.
* ``wgt_valid`` is low from 40 core cycles after ``rst_core_n`` falls until
  32 core cycles after it rises, and after that until a new update is due.

Readings of the specification
-----------------------------

Where the documents leave room, the bench takes the following readings.

* "From 4 ``clk_reg`` cycles after a reset falls" is taken as from the fifth
  ``clk_reg`` edge after the fall. An access acknowledged at one of the first
  four edges counts as performed before the reset.
* The request is a level. A request raised while the front end is in reset is
  served once the reset ends.
* UPDATE_CYCLES must equal the update time measured at the ports.
* SCALE is checked after each last beat, before the next update's first beat,
  and while a beat is held on the port.
* A preamble that starts in the first cycle after a core reset is released
  must be flagged short when a read waiting in that reset is acknowledged
  before the preamble ends; otherwise the flag is not checked.
* TAP_SEQ 31:19 must read 0.

Running
-------

The bench builds with the RTL of ``rtl/files.f`` and the simulation models
of the memories and the clock gate cell, and runs from the project's root::

    verilator --binary --timing -Wno-fatal --top-module chest_tb \
        -Mdir build/tb/obj -o chest_tb models/*.sv $(cat rtl/files.f) tb/chest_tb.sv
    build/tb/obj/chest_tb +test=workload +period_ns=0.833

``+reg_phase_ns`` sets the start of ``clk_reg`` and ``+seed`` the random
choices (``wgt_ready``, gaps, idle data and the values on the register port
between requests).

Checks seen to fail
-------------------

Before the RTL was complete, the bench ran against a behavioural stand-in of
the block, which is not kept. A fault planted in the stand-in failed the run
aimed at it in each of six cases: the live load used in place of the shadow
(``test=regwrite``), the substitution not waiting for weights still on the
port (``test=backpressure``), a shadow register left unmapped
(``test=regwrite``), no TAP_Q latch (``test=tapread``), ``reg_ack`` not blocked
during a core reset (``test=reset_core``) and a dropped preamble claiming a set
released during it (``test=preamble``).

The sign-off command's mutant check draws 30 mutants over all modules (the
bar is 26 caught) and 20 more in control logic (the bar is 14). It was run
with its default draw and with those of ``--seed 2`` and ``--seed 3``. In the
third draw, bit 10 of the start time that the weight output keeps for every
eighth update, stuck at 0, survived, because no run had more than six updates
after a reset. The limits run now streams sixteen updates at irregular times
and fails on it: in the check with ``--seed 3``, UPDATE_CYCLES of the eighth
update read 17,070 against 16,046 measured at the ports. With the current
bench:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default
     - 27 of 30
     - 18 of 20
     - 15, 19, 25, 91, 98
   * - ``--seed 2``
     - 26 of 30
     - 20 of 20
     - 0, 18, 26, 30
   * - ``--seed 3``
     - 26 of 30 (25 before the change)
     - 20 of 20
     - 12, 16, 24, 31

Mutants that the check proved equivalent or set aside are replaced by new
ones and not counted. Every survivor is listed in section Mutants.

Mutants
-------

The survivors below change state inside the block that no port shows, in any
scenario that the specification allows, at the default ``LANES``. The reasons
come from reading the RTL. For survivors 15, 25, 91 and 98 of the default
draw and 26 and 30 of the ``--seed 2`` draw, the condition on which the reason rests was
also checked by a monitor of internal signals over the eleven runs. The
monitor reaches inside ``dut``, so it was run outside the bench and is not
kept. It never fired.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mutant (draw)
     - Change
     - Why no port shows it
   * - 15 (default)
     - Bit 2 of the held symbol of the second pilot generator of a pass is
       inverted in every cycle that holds it.
     - The correlator steps the generator in every cycle from the opening of
       the window to the last symbol of a pass, since its reads never stall.
       The symbol is held only between the pilot load and the opening, which
       overwrites it, and after the last step, before the next load clears
       it. A held symbol is never used.
   * - 19 (default), 18 (seed 2), 16 (seed 3)
     - The clock gate of the snapshot register is always open (enable stuck
       at 1, or its test enable inverted).
     - In every cycle in which the gate would be closed, each flop of the
       snapshot register either has its own enable low or loads the value
       that it holds, so the extra edges change nothing.
   * - 0 (seed 2)
     - The snapshot valid flag is inverted.
     - Its only reader is the enable of the same clock gate. The gate then
       opens while the unit is idle, and closes one cycle early after a pass,
       which leaves the flag set until the next pass. As with the open gate,
       no flop that is read changes.
   * - 25 (default)
     - In a factor update, the lanes of the pivot rows also read their own
       element from the bank.
     - That read has the bank and word of the pivot column read of the same
       cycle, and the bank takes the pivot column's channel, so the macro
       sees the same access. The read loads the lane's next-operand register,
       which the pivot rows do not use, and every later use of that register
       follows a load of its own.
   * - 91 (default)
     - The write enable of the substitution bank is raised with every write
       of a write channel, covariance writes included.
     - The bank wrapper writes only when the engine also requests the bank.
       The engine never reads the substitution bank in a cycle in which it
       writes a covariance bank, because those writes belong to the
       covariance and the factor and those reads to the substitution.
   * - 98 (default)
     - Bit 3 of e_A in the second entry of the weight output's scale queue is
       written with every update, also with those for the first entry.
     - An entry is read once, when the first beat of its update is loaded
       into the pin registers, and the second entry is overwritten only when
       the next update completes. That update's substitution waits until the
       last beat of the update before it is accepted (the two share a half
       of the substitution bank), and by then the first beat of the update
       in the second entry is in the beat register or a few bank reads away.
       Holding ``wgt_ready`` low across two updates keeps this order.
   * - 26 (seed 2)
     - For one lane, a preload marked as unshifted is shifted by 31 - e_b.
     - The only preload operation without a shift is the first
       multiply-accumulate of a covariance element, whose preload is zero.
   * - 30 (seed 2)
     - At slot 6 of a pivot frame, the lane of the diagonal element gets the
       flag that takes the lane's result into its hold register.
     - The flag acts only with the hold register's enable, which no event
       raises for that lane in that slot.
   * - 12 (seed 3)
     - The reciprocal square root unit loads its result register whenever
       its step count is 0, idle or not.
     - After each result the count wraps to 31 and stays there, so it is 0
       while idle only after a core reset has stopped the unit at its last
       step. The result is read only after the next computation, which loads
       it again.
   * - 24 (seed 3)
     - A core reset sets the issue flag of lane 1 instead of clearing it.
     - The lane's own pipeline is held in reset, so the flag acts once, in
       the first cycle after the reset, while the engine is idle. The stale
       operation writes an accumulator that the first operation of every
       element loads anew, and its result reaches no register, since their
       enables are reset.
   * - 31 (seed 3)
     - The element count in the covariance's test of valid elements is 656
       instead of 528.
     - At six lanes the 528 elements fill 88 passes exactly, so no element
       of a computed pass reaches 528, and the flags of the pass after the
       last are never used. At a lane count that does not divide 528 it
       would show, but the bench runs the default build only.

Not covered
-----------

* A flag set in the same cycle as a write of 1 to it (the table of
  :doc:`interface`, section Where requests meet). The bench cannot place a
  write at that cycle from the port.
* A write in flight across the first sample of a preamble, for which either
  outcome is allowed.
* Scan shift, scan chains and X propagation. ``scan_en`` is low throughout
  and the simulator has two states, so these are outside this bench.
* Checks of the RTL before reset. From a random start state
  (``+verilator+rand+reset+2``), the release check of the capture unit and
  the check for two events in one slot of the sequencer can fail at time 0,
  before the internal core reset is asserted, because they are guarded only
  by that reset. The sign-off command runs the bench at RTL from a set start
  state, where they hold. The RTL is left as it is.
* Any ``LANES`` but the default build of the top; the bench adapts to the ID
  register but is run on one build.
* Wait cycles of a tap read against the engine's preload reads are not
  measured; only the values read are checked.
* The bench's ``+seed`` sets the ready pattern of the weight monitor in
  Verilator, which sign-off runs it in, but not in the simulator's build of
  the same bench, which follows ``+verilator+seed`` (``runs/backpressure.rst``).
  Sign-off's gate-level runs change the start state of the netlist, not
  the pattern, so the eight gate-level runs of ``test=backpressure`` gave
  one margin (backpressure-gl).
* ``clk_reg`` starts at one phase in each run, eleven in all. The core reset
  run has eight pulse widths at each of its two phases, one long core reset
  and one during the output, and the register reset run five resets.

Own checks
----------

Five checks beside those of the sign-off command are scripts of the project.
Each has a make target, and ``make own-checks`` runs all five one after
another and fails if any of them fails. A check reads the
latest layout stage that holds what it needs: the netlist is the first of
``build/flow/final``, ``eco``, ``fill``, ``route``, ``cts`` and
``detail_place`` that exists (``CHECK_NETLIST``), and the layout with a clock
tree is the first DEF of ``final``, ``eco``, ``fill``, ``route`` and ``cts``
(``CLOCK_DEF``), with the SPEF beside it where there is one (``CLOCK_SPEF``).
Every script prints what it checked and ends with a PASS or FAIL line. A
missing file, a crash, a time-out or an output line that it cannot read fails
it. The commands of the simulator and of the equivalence checker are kept in
``tools/``. Each check uses at most four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Target
     - What is checked
   * - ``scan-check``
     - The chains are traced in the netlist from each ``scan_in`` through
       scan flops, buffers and inverters to the ``scan_out`` of the same
       index. Every scan flop must be on exactly one chain and no flop may
       lack scan. The netlist is then simulated in four states without
       delays, with cell models read from the kit's Liberty, the project's
       models of the clock gate and the memories, ``scan_en`` high, both
       clocks at 10 ns and every other input unknown (``tests/scan``). Chain i
       gets a one in cycle i, then a pattern that alternates, then zeros,
       each part 32 cycles longer than the longest chain. A chain of L flops
       passes when its ``scan_out`` is unknown before cycle L and from then on
       gives back its input of L cycles before, inverted when the flops and
       inverters on the chain are odd in number. The scan flop has only an
       inverting output, so every stage inverts.
   * - ``reset-check``
     - Four-state simulation of the RTL (``tests/reset``). Both reset inputs
       are low from power-up for 64 ``clk_reg`` cycles, with no samples, no
       request, ``wgt_ready`` and ``scan_en`` low, and then rise together.
       After 64 more ``clk_reg`` cycles the 24 registers other than the taps
       are read through the port, and ``wgt_valid``, ``wgt_last``,
       ``reg_ack`` and ``scan_out`` are sampled in every core cycle for at
       least 3,000 cycles. Every read must be acknowledged with a known value
       and no sample may be unknown. A checker bound to every clock gate
       wrapper requires the gated clock to follow its clock in the second half
       of the power-up reset (R13). ``wgt_ready`` is held low because with it
       high the output register clears itself whether or not it is reset.
   * - ``vt-check``
     - Standard cells of the netlist by flavour (``_SL``, ``_L``, ``_R``).
       Tap, filler and decap cells and the memories are not counted. The
       SLVT share must be at most 25%.
   * - ``clock-check``
     - One timing session for each of the SS, TT and FF corners, with
       ``sdc/func.sdc``, propagated clocks and the SPEF, or wires estimated
       from placement where there is none. The derates for on-chip variation
       are removed, since timing applies them on top of the tree. From each
       clock port the network is walked through buffers, inverters and clock
       gates. The insertion delay is the latest arrival of the rising clock
       at a register, memory or clock gate pin, counted from the port, and
       the skew is the latest less the earliest arrival at the register and
       memory pins. It fails above 380 ps or 60 ps, where a clock reaches its
       pins through no buffer ("no clock tree"), where a clock pin has no
       arrival and where a clock reaches a pin of any other cell.
   * - ``equiv-check``
     - The netlist is proved equal to the RTL with ``scan_en`` held low, the
       scan outputs left out of both, both clocks named, clock gates taken
       as enables and glitches on clocks and resets not looked for (two
       asynchronous clocks). The RTL's unknown values (three reads past the
       end of an array) may take any value. The proof is guided by the
       intermediate netlists of synthesis. Synthesis does not keep these yet,
       so the check runs the synthesis script once more to write them and
       reports whether that netlist is the same as ``build/synth``'s. The
       budget is 30 minutes, and only a proof passes.

The figures below are from one run of ``make own-checks`` on the first
layout routed through the ECO stage (``build/flow/final``, with the ECO
stage's SPEF). The five checks took 6.8 minutes together.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Target
     - Figures
     - Result
   * - ``scan-check``
     - 18,127 flops in 16 chains, 3,699 shift cycles. Chains 0 to 5 hold
       1,201 flops and invert, 6 to 14 hold 1,200 and do not invert, and
       chain 15 (``clk_reg``) holds 121 and inverts. Each gave its pattern
       back after exactly its length.
     - pass
   * - ``reset-check``
     - 24 of 24 registers read known values. 3,841 core cycles, none with an
       unknown control output. Both clock gates passed all 153 clock edges in
       reset.
     - pass
   * - ``vt-check``
     - Of 98,539 cells, SLVT 0 (0%), LVT 28,812 (29.2%), RVT 69,727 (70.8%).
     - pass
   * - ``clock-check``
     - See the table below.
     - pass
   * - ``equiv-check``
     - Equivalent.
     - pass

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Corner
     - Clock
     - Buffers
     - Insertion (ps)
     - Skew (ps)
     - Skew at flops (ps)
   * - SS
     - ``clk_core``
     - 3,744
     - 334.6
     - 38.5
     - 33.6
   * - SS
     - ``clk_reg``
     - 26
     - 123.6
     - 11.7
     - 11.7
   * - TT
     - ``clk_core``
     - 3,744
     - 251.6
     - 28.5
     - 24.3
   * - TT
     - ``clk_reg``
     - 26
     - 89.2
     - 5.5
     - 5.5
   * - FF
     - ``clk_core``
     - 3,744
     - 204.9
     - 24.6
     - 21.4
   * - FF
     - ``clk_reg``
     - 26
     - 70.4
     - 4.0
     - 4.0

The latest ``clk_core`` pin at every corner is the clock of the taps memory.
The memories have a typical view only, so their part of these figures is an
estimate.

Each check was seen to fail on a bad input, made in ``build/checks/bad``:

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Target
     - Bad input
     - Outcome
   * - ``scan-check``
     - Final netlist with the scan enable of ``u_correlator.addr_q[1]``, the
       first flop of chain 3, tied low.
     - Chain 3 known only after 1,828 cycles, not inverted, 1,231 wrong bits.
   * - ``reset-check``
     - ``RESET_PATCH=tests/reset/gate_closed_in_reset.patch``: the reset
       input of ``u_correlator_gate`` tied low.
     - That gate passed none of 153 clock edges in reset.
   * - ``reset-check``
     - ``RESET_PATCH=tests/reset/wgt_valid_unreset.patch``: no reset of
       ``wgt_valid`` and ``wgt_last``.
     - Both unknown in all 3,841 cycles.
   * - ``vt-check``
     - Final netlist with every LVT cell and every RVT ``INVx1`` made SLVT.
     - SLVT 39.5%.
   * - ``clock-check``
     - A DEF path that does not exist, and the placed DEF before the clock
       tree.
     - "no clock tree"; the placed DEF also missed both limits at every
       corner (``clk_core`` 25,044 ps at SS).
   * - ``equiv-check``
     - Final netlist with the data input of the ``wgt_valid`` flop tied
       low.
     - No proof within the budget (about 20 minutes), so a failure.
   * - ``equiv-check``
     - Routed netlist with ``wgt_valid`` inverted at the port
       (``scripts/invert_output.py``, target ``route-equiv-refute``, in CI).
     - Not equivalent, refuted with a counterexample of 73 clock frames
       from power-up, in about 8 minutes with 4 threads.
   * - ``equiv-check``
     - Synthesized netlist with ``wgt_data[0]`` inverted at the port.
     - Inconclusive, so a failure, but with no counterexample: the checker
       named the inverted bit's register as the suspect, and found no trace
       that shows the difference at a port, because that register has no
       reset.

What these checks leave out:

* Shift timing. The scan simulation has no delays, so hold on the chains
  rests on the sign-off command's timing of the shift mode.
* Resets of one domain alone and resets in traffic, which the bench covers
  (``test=reset_core``, ``test=reset_reg``). The reset check starts from
  power-up with both resets together.
* In four-state simulation a clock gate whose enable is unknown still passes
  clock edges, so a gate left closed in reset does not show as unknown
  registers. The bound checker finds it instead. A register without a reset
  that the idle design clears in its first cycle shows nothing either: this
  was tried with ``beat_full`` of the weight output, which stayed known.
* The SLVT share is counted in cells, not in area or leakage.
* The proof covers the functional mode only, with ``scan_en`` low.
* A fault on a datapath output that has no reset is left undecided rather
  than refuted (``wgt_data[0]`` above). Such a netlist still fails the check,
  since only a proof passes.

Release 1.1
-----------

The testbench of release 1.1 is ``tb/chest_tb.sv`` with ``eco/tb.patch``
applied, run on the patched RTL and cases (``eco/design.json``, twelve runs).
It reads its case folder from ``+cases`` (``tests/cases`` by default), since
the patched cases lie under ``build/eco1/src/tree``. The bench of release 1.0
stays as it is and passes on the 1.0 RTL. On the patched RTL it fails in
every run at the ID check, which expects version 1.

Checks added to every run:

* HEALTH against the case's ``health.hex`` wherever SCALE is checked: with
  each update on the port, after each last beat, and beside the SCALE checks
  of ``test=backpressure`` and ``test=reset_core``.
* STATUS bit 3 in every STATUS read, against what the ports have shown since
  the last clear (a set when an update with a nonzero HEALTH value reached
  the port, writes of 1 to bit 3, core resets). Where a set falls inside a
  read's window, either value is taken.
* ID version 2, HEALTH 0 after reset, writes to HEALTH ignored.

``test=health`` runs the cases ``health`` and ``limits``. It holds the last
beat of an update on the port and releases ``wgt_ready`` in a chosen cycle,
which fixes the edge E at which the next update's beat 0 loads and SCALE,
HEALTH and bit 3 change. Register requests are raised at one fixed phase of
the two clocks, and the latency from request to the core's access is found
by SCALE reads on both sides of E (11 core cycles). The run then:

* reads HEALTH with the access performed 2 and 1 cycles before E, at E and
  1 after (old, old, new, new) and STATUS 1 cycle before E and at E (bit 3
  0, then 1);
* writes 1 to bit 3 with the write taking effect one edge before the set, at
  the same edge and one edge after (bit 3 ends 1, 1 and 0), and 0 to bit 3
  (no effect);
* resets the core once and the register port once, each during a back
  substitution, with a register access in the first ``clk_reg`` cycle after
  each reset. After the core reset HEALTH and bit 3 read 0 and the dropped
  update never shows, and after the register port reset both keep their
  values.

The run takes 385,132 core cycles (20 updates) and 3.3 to 3.8 s.

The patched generator appends two updates to the case ``limits`` (its
updates 6 and 7), which ``test=limits`` plays with the rest. Two streams of
each are sparse (each sample 0, or +-1+-1j with probability 0.02) and the load
is 0xFFFF, so that many weights come from an accumulator between -2^15 and
-1, which rounds to 0 and must not count as clipped. The generator asserts
that both updates have HEALTH 0, that update 6 has such a weight on every
lane for transmitter 0, I part, and that the two cover at least 45 of the 48
combinations of lane, accumulator and part. They were added for a mutant
that the bench let survive (below). ``test=limits`` now streams 18 updates in
312,813 core cycles. All twelve runs took 11.8 s together, against the 40 s
limit (sign-off's ``--only bench,mutants`` on the ECO configuration).

The lane clip bench ``tb/chest_lane_clip_tb.sv``, an extra bench of the ECO
configuration, drives the patched lane alone with accumulators and products
at and around both saturation edges of I and Q and of each accumulator, and
checks ``res_clipped`` and the result against the specification's rule (two
seeds, 0.07 s). It failed on each of eight broken copies of the lane. The
sign-off command puts its mutants into the flattened top only, so this bench
cannot catch them.

Coverage and mutants of the patched RTL (``signoff run --only
coverage,mutants`` on the ECO configuration): 99.35% of lines and 98.33% of
branches. Before the two updates were added, 26 of 30 mutants and 18 of 20 of
the control logic were caught. Survivor 32 reported an inner clip for an
accumulator in lane 4 between -2^15 and -1; with the two updates ``test=limits``
fails under it (``HEALTH after the last beat of update 6: expected 0x0000,
got 0x0100``), and the same draw gives 27 of 30 and 18 of 20. The survivors
15, 19, 26, 91 and 98 make the same changes to release 1.0 logic as the
survivors 15, 19, 25, 91 and 98 of release 1.0 in the table above, which no
port shows, and the patch does not touch that logic.

Every new check was seen to fail on a bad input: 27 broken copies of the
patched RTL or the bench and 5 edited case folders, among them HEALTH's
fields swapped, bit 3 set a cycle late, a set that loses to a clear in the
same cycle, HEALTH loading a cycle after SCALE, HEALTH or bit 3 kept through
a core reset, the register file cleared by a register port reset, a dropped
update's counts kept, bit 3 cleared by a write to bit 2, and a case file
without ``health.hex``. None of the broken copies is kept.

The patched model's self-checks (32) include the pivot rule at d = 64 and 65
in 16-fraction-bit integers and over all 2^18 pivots, ten typed-in weight
elements that clip in the inner saturation alone, in the outer alone, in
both and in neither, and a recount of every update of the cases element by
element. Four assertions in the sequencer check the orderings that the counts
rely on, and each was seen to fire on an injected pulse.

The own checks run on the ECO layout with ``make eco1-own-checks``: the same
five scripts, with the ECO's netlist, DEF and SPEF (``build/eco1/final``),
the patched RTL (``build/eco1/src/files.f``) and its synthesis. In the run
release-1.1 (commit fafde5e) all five passed: 16 chains of 121 to 1,231
flops shift correctly (18,227 flops), the four-state reset check of the
patched RTL, an SLVT share of 0%, a ``clk_core`` insertion delay of 350.5 ps
and a skew of 52.7 ps with the SRAM clock pins (42.5 ps among the flops) at
SS, and the ECO netlist proved equal to the patched RTL. The reset check's
bench reads the 24 registers of release 1.0 and not HEALTH, whose reset value
the patched bench checks.

Weaknesses and what is not covered in release 1.1:

* The timed accesses of ``test=health`` assume that a write is performed
  with the same latency from the request as a read at the same phase. The
  interface gives no such latency, so a design with another write latency
  fails that run although it may be correct.
* The latency is calibrated on SCALE, so a fault that moves SCALE and HEALTH
  by the same number of cycles is not seen by the read trials.
* One phase of the request, one core reset and one register port reset are
  placed in ``test=health``. The register port reset has no access in
  flight.
* No case clips an element of the factor or of the forward substitution, so
  that such clips are not counted rests on the sequencer's assertion, not on
  data.
* The two limits updates are chosen for six lanes: the generator maps rows to
  lanes for ``LANES`` = 6 only. Three combinations of lane, accumulator and
  part (lane 0 accumulator 3 Q, lane 3 accumulator 1 I, lane 4 accumulator 3
  Q) have no such weight, and no case has an accumulator at the other edge of
  the same fault (from -2^33 - 2^15 to -2^33), which only the lane clip bench
  drives.
* The 204 cells of release 1.0 that the ECO leaves without a load (most of
  the old read multiplexer) stay in the layout, unused.
* Bits 0 to 2 of STATUS are still not tested against a write in the cycle
  in which they set. Bit 3 is.

Release 2.0, the 1.3 GHz grade
------------------------------

The grade is judged by the bench of release 1.1 as it stands (the patched
``tb/chest_tb.sv``, cases and model, the twelve runs of ``eco/design.json``
and the lane clip bench), on the grade's design description
(``grade1300/design.json``), which differs from release 1.1's only in the
period of ``clk_core``. Sign-off gives every run ``+period_ns=0.769``. The
set-up of ``test=backpressure`` changed in release 2.0 for every release, as
below.

The set-up of ``test=backpressure``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 2.0 the run reached its scenario by chance. After update 0 was
released it kept ``wgt_ready`` at 10% while it read SCALE and UPDATES (and,
from release 1.1, HEALTH and STATUS), and only then lowered it to 1% and
checked that update 1 was still on the port when STATUS reported update 2
solved. The reads take a fixed time on the 250 MHz register clock, so the
faster the core clock, the more of update 1 drained at 10% before the low
rate began. The runs that showed it:

* g1300-signoff-1 (commit 1868357) and release-2.0 (commit 88bd242) at
  0.769 ns: update 1's last beat was accepted at cycle 54,292, 215 cycles
  before update 2's first beat was valid, and the run failed on its own
  check ``update 1 left the port before update 2 was solved``. Every beat,
  SCALE value and count was as the model gives.
* The same binary at 0.833 ns (g1300-signoff-1): the two fell 3 cycles
  apart, a pass. At 0.800 and 0.740 ns they fell in the same cycle.

So in the sign-off of releases 1.0 and 1.1 the run passed with 3 cycles to
spare. It was a weakness of the bench, not of the design, whose weight
output may use any cycle that the sequencer leaves free.

From release 2.0 the run brings its scenario about by core-side events. The
weight monitor sets ``wgt_ready`` to 1% once update 1's first beat is
accepted, before any register read, and holds it low once beat 31 has been
accepted, until STATUS reports the engine idle. Update 2 is then solved with
update 1 on the port at any ratio of the clocks. The run still fails when
update 1 has left by then, and every SCALE (and HEALTH) check now fails when
the update it expects has left the port before the read, where it was
skipped before. It also fails when update 2's first beat is valid more than
16 cycles after update 1's last, which would mean that update 2 was not
solved in advance, and it prints its margin, the cycles from the STATUS read
that reported update 2 solved to update 1's last beat. No other run, check
or case changed (``runs/backpressure.rst`` has the diff of both bench files
against release 1.1).

``make backpressure-margin`` runs the changed test at core periods of 0.700,
0.769, 0.833 and 0.900 ns, at eight register clock phases and three seeds,
on the sources of release 1.0 and on those of release 1.1 and the grade, and
fails on any run that fails or prints no positive margin. It also runs the
set-up that lets update 1 leave early (``+backpressure_permille=1000
+backpressure_hold_beat=0``), which must fail on the run's own check, and
did. The grade's configuration plants a fault that the test guards
(``tests/faults/scale_follows_solve.patch``, SCALE and HEALTH taking a newer
solve into half 0 of the substitution bank while an update is on the port),
and the ``faults`` check of sign-off must see the bench fail on it.

Checks added for the grade, each seen to fail on a bad input:

* Every layout stage compares the period of ``clk_core`` as read with the
  grade's settings and stops where they differ. A session of the grade's
  settings without ``CORE_PERIOD_PS`` stopped on it (833 against 769 ps).
* The clock-tree stage stops when a lane's registers share only the root or
  the first-level buffer of the tree (``cts/clock_branches.rpt``). It stopped
  run g1300-trial-2, whose tree builder had copied the lane buffers onto
  other branches (``runs/grade-1300.rst``).
* ``scripts/check_views.py --core-period-ps`` holds the hand-off
  constraints to the grade's period (``constraints period``). It failed on
  the package of release 1.1, whose constraints predate the setting, and the
  bad input ``constraints at another period`` of
  ``tests/handoff/run_bad_inputs.py`` edits it for every grade.
* ``scripts/check_route.py --prefix`` reads the grade's pending keys
  (``g1300_route_setup`` and the like). A summary with negative setup slack
  failed with the prefix and passed as open without it, where
  ``route_setup`` was listed.
* ``scripts/unloaded_cells.tcl`` (``make unloaded-check``) lists the cells
  whose outputs drive nothing and fails on any. It runs on the grade's final
  layout in ``make grade1300-signoff``. On release 1.1's ECO layout it
  failed with 23 (9 clock gates that synthesis leaves without registers, as
  in release 1.0, whose final layout gives 9, and 14 cells that only the
  ECO left without a load, the last cells of the cones that it cut off). The grade's
  floorplan stage drops such cells before placement (the 9 clock gates).
* ``scripts/check_floorplan.py`` takes the grade's utilization target from
  its settings (58 +- 2%). From release 2.1 on it also reads the files that a settings
  file sources, where the ``source`` line stands: release 2.1's settings
  source the grade's, and without that the check held its placed design
  to release 1.0's target and failed (58.17% against 56 +- 2, continuous
  integration at commit 7005c3f). The grade's placed design failed against the
  target of release 1.0 (58.39% against 56 +- 2).

In the signed-off run (release-2.0-2, commit e9cc1fc) the grade's bench
passed at 0.769 ns with coverage of 99.4% of lines and 98.3% of branches and
27 of 30 and 18 of 20 mutants caught, the same as release 1.1's at 0.833 ns,
and the faults check saw the bench catch the planted fault.

The own checks ran on the grade's final layout in the release run
(release-2.0, commit 88bd242, ``make grade1300-own-checks`` and ``make
grade1300-unloaded-check``), with the grade's netlist, DEF and SPEF, the
patched RTL and its synthesis at 769 ps. All passed: 16 chains of 121 to
1,208 flops shift correctly (18,227 flops, the 15 chains on ``clk_core``
within one flop of each other), the four-state reset check, an SLVT share of
6.68%, a ``clk_core`` insertion delay of 348.5 ps and a skew of 46.3 ps with
the SRAM clock pins (38.3 ps among the flops) at SS, the netlist proved
equal to the patched RTL, and none of 103,393 cells with outputs drives
nothing.
Runs release-2.0-2 (commit e9cc1fc) and release-2.1 (commit 118e40d) rebuilt
the same layout byte for byte and gave the same figures in every one of these
checks.

Release 2.1, the grade at lower power
-------------------------------------

Release 2.1 is judged by the same locked bench as release 2.0, on its own
design description (``grade1300lp/design.json``, the patched tree of
release 1.1 with ``grade1300lp/rtl.patch``) at 769 ps. Nothing in the bench,
its cases or the limits changed. Its configuration
``signoff/anglesite_chest_1300lp.toml`` adds goals on ``power_mw`` (at most
125.7 mW), on the update cycles (at most 16,046) and on the standard cells'
power (``power_mw - macro_power_mw``, at most 33.32 mW, so that the macros'
model does not carry the cut; :doc:`design_review`, row P1), and plants
``tests/faults/lp_gate_early.patch``: the pilot buffers' clock gates take
their enable one cycle late, through a register.

Before the layout, the RTL with measure M7 was compared cycle by cycle
with release 2.0's RTL at every output port on the bench's tests, with no
difference (a comparison run outside the project's make targets, not kept,
in the two-state build; section Release 2.2 gives the kept comparison and
its four-state result), and the planted fault was seen to fail every one
of the bench's runs.

In run lp-signoff-1 (commit 7e2156f, ``runs/grade-1300lp.rst``) the bench
passed 16 of 16 runs and the gate-level runs 24 of 24; coverage was 99.4%
of lines and 98.5% of branches; 28 of 30 and 19 of 20 mutants were caught.
No mutant of the new gating logic survived: the four that were drawn in it
were caught and a fifth, in a macro gate's reset term, was set aside by the
check's own rule. The survivors 16, 26 and 97 lie in logic that release
2.1 does not change, and stay listed as misses. The ``faults`` check of
that run stopped because the fault's patch no longer applied after comments
were added to the RTL patch; rebased, it was caught (run lp-faults: the
workload run's assertion ``pilot buffer word with nonzero upper byte``).

The own checks on the 2.1 layout: the scan shift check stopped at first
on a clock gate without a simulation model (``ICGx4``, which synthesis uses
from release 2.1 on) and the equivalence check on a stale search for the
synthesis call; both were fixed and passed on the same layout. The other
checks passed in the run. Figures in :doc:`integration` and the run record.

In the release run (release-2.1, commit 118e40d, ``runs/release-2.1.rst``),
one ``make signoff`` from a clean checkout with an empty build folder, the
layout of release 2.1 was rebuilt byte for byte and signed off with SIGNOFF
PASS: bench 16 of 16, gate-level runs 24 of 24, coverage 99.4% of lines and
98.5% of branches, 28 of 30 and 19 of 20 mutants caught with the same three
survivors, and the planted fault caught by the workload run's assertion.
Every own check passed in it without a change: 16 chains of 18,379 flops
(121 to 1,218 a chain), the four-state reset check with all 20 clock gates
passing the 153 edges in reset, an SLVT share of 2.79%, ``clk_core``
insertion 312.2 ps and skew 41.7 ps at SS, the routed netlist proved equal
to the changed RTL, no cell of 100,475 driving nothing, 61 view checks of
the package with all 363 pins equal to release 1.0's, and 33 of 33 bad
inputs caught. Releases 1.0, 1.1 and 2.0 passed in the same run with their
own checks and packages.

The guard that stops ``make grade1300lp-signoff`` on a configuration that
differs from the commit was seen to fail: with a comment line added to
``signoff/anglesite_chest_1300lp.toml`` in a checkout of commit 7005c3f it
stopped with ``the sign-off configuration of release 2.1 differs from the
commit`` before the sign-off started.

Weaknesses of release 2.1:

* Measure M7's enables compare a register's next value with its output. In
  a four-state simulation from power-up, 15 of the 20 M7 registers without
  a reset value never load and every weight beat carries unknown bits
  (section Release 2.2). Two-state simulation and silicon are not affected.
  The four-state reset check passes, since it watches the control outputs
  only. Release 2.3 mends it (section Release 2.3).
* The macros' saving is the model's: the macro gates lower the macros'
  figure by 52.2 mW, which a production memory would not show in full.

Release 2.2, spare cells
------------------------

Release 2.2 has release 2.1's RTL and is judged by the same locked bench on
its own copy of the tree (``grade1300sp/design.json``), with the planted
fault of release 2.1 on that copy (``tests/faults/sp_gate_early.patch``),
in ``signoff/anglesite_chest_1300sp.toml``. Its checks of the spares:

* The spare check (``make grade1300sp-spare-check``,
  ``scripts/spare_map.py``) writes the spare-cell map from the final DEF and
  checks it against the DEF, every spare input on its own group's tie
  cell, no open input, no tie net leaving its group, every spare fixed,
  the flops' clock, scan and data pins, and the distance from every
  standard-cell site (every fifth site of every row) to the farthest cell
  of its nearest group, from cell centres, against 20 um. It was seen to
  fail on a map with one cell moved by a site (``spare-check-refute``), and
  in the package's bad inputs on a map line removed, a spare input on a
  signal net and a spare input left open.
* The unloaded check leaves out the spares by name (``spare_*``) and was
  seen to fail on a copy of the layout in which one spare has lost its
  name (``unloaded-check-refute``).
* The routed netlist is proven equal to the RTL with the spares in it, and
  the scan check shifts through every chain with the spare flops in them.
  The sign-off's equivalence check decides a spare flop's next state only
  where it is the tie's 0 in every cycle: with the spare flops behind clock
  gates it left 95 of them undecided and failed (runs sp-signoff-2 and
  sp-signoff-3, ``runs/grade-1300sp.rst``), with each on an ungated leaf it
  passes.
* The sign-off's ``clocks`` check judges the spare flops' clock edges with
  every other sink's: it failed on 14 pins at up to 96 ps at TT where
  spares had joined a distant leaf (run sp-signoff-4).

In run sp-signoff-5 (commit e8cf41b, ``runs/grade-1300sp.rst``) release
2.2's layout passed the sign-off under the ordinary bars: bench 16 of 16,
gate-level runs 24 of 24, coverage and mutants, the planted fault caught.
Its own checks passed but the clock check, whose skew of 177.2 ps came from
spare flops on leaves of clock gates; with the spare flops left out by name
(``--exclude``), as the check now does for release 2.2, it passes on the
same layout with a skew of 50.6 ps at SS, and without it the check fails
there, which is its bad input. The package caught 37 of 37 bad inputs.
Under the release bars, release 2.2 has not run on this layout; an earlier
layout (sp-signoff-1) passed every check there but its power goal and the
missing record. Release 1.0 passed the release bars (SIGNOFF PASS, 29
checks passed, run rel-bars-1.0: ``signoff run signoff/anglesite_chest.toml
--release`` on its layout as run release-2.1 rebuilt it, in that run's
checkout of commit 118e40d); releases 1.1, 2.0 and 2.1 have not run under
them.

Weaknesses of release 2.2: the spare check samples every fifth site of
every row, not every site; the combinational spares of the kinds that the
trial did not use were not routed as spares, only as functional cells of
the same sizes elsewhere in the layout; a spare flop on a leaf of clock
gates clocks earlier than the registers around it, which a change must
mend in metal where its register loads in every cycle; the bench and the
gate-level runs were not run on the trial's changed netlist.

The port comparison with release 2.0 (``make grade1300lp-compare``, ``make
grade1300sp-compare``, ``scripts/compare_ports.py``) runs the 12 runs of
the bench's description at 769 ps on both trees, with the same plusargs and
seeds, records the six output ports (195 bits) at every rising edge of
``clk_core`` and ``clk_reg`` through a recorder bound into the bench
(``tests/compare/port_record.sv``), and compares the records cycle by cycle,
a bit matching only the same one of 0, 1, x and z. Each run is made in the
two-state build that sign-off runs the bench in and in the four-state
simulator. It fails on a difference, a bench failure, a run that stops
early, a missing record or no cycle compared, and reports each run's
cycles and first difference. In the two-state build, releases 2.1 and 2.2
give release 2.0's values in every cycle of all 12 runs (1,457,963 core
and 280,290 register cycles). The planted stale enable of
``tests/faults/lp_round_stale.patch`` (the lanes' rounding stage compares
only part of its next value) is reported in every run (``make
grade1300lp-compare-refute``). In four states both releases differ at
``wgt_data`` from the first weight beat, where release 2.1 gives unknown
bits, in every run: that is measure M7's weakness below. Release 2.3
matches release 2.0 in both modes (section Release 2.3). Not compared:
values between clock edges, and two-state runs from random start states.

The four-state probe of M7 (``tests/m7_xprobe/xprobe_tb.sv``, in the form
that ran at commit 094326f) starts the block with every register
unknown, resets both domains as the reset test does, sends one preamble
with ``wgt_ready`` high and, after 16,500 core cycles, requires every M7
register without a reset value to hold no unknown bit. Release 2.0 passes
(the last of them known from core cycle 14,545). Release 2.1 fails with 15
of the 20 unknown in every bit to the end, and all 32 weight beats carry
unknown bits, the same after 100,000 cycles: the eight registers with
``!rst && new != q`` never load, and seven that load an unknown value
during the reset stay unknown. It was kept as a listed miss until release
2.3 mended it (section Release 2.3). In
silicon a register loads a new value or keeps an equal one, and
two-state runs of the probe from three random start states gave release
2.0's weights on both trees (not a make target). So a four-state
simulation of releases 2.1 and 2.2 from power-up cannot check their
weights (:doc:`design_review`, row S6).

The trial change of release 2.2's layout (``runs/trial-2.3.rst``, commit
094326f) is checked by
the equivalence of the changed netlist with the changed RTL, scan shift,
the sign-off's frozen and timing checks on a trial configuration, and the
special nets against release 2.2's, seen to fail on a copy with one M5
strap moved. The changed RTL has a directed test of its own
(``make -f tests/trial23/Makefile`` at commit 094326f): the flag is set by a first beat held
with ``wgt_ready`` low and by no other beat, cleared by writing 1 to bit 4
and by the core reset, and a set wins over a clear in the same cycle, in
the simulator and in Verilator, and two bad variants of the patch fail it
(the flag set on any held beat, and a clear that wins over a set). The
locked bench fails on the changed RTL in its two ``test=small`` runs,
whose STATUS comparison sees bit 4 set, so a release with that change needs
a change to the bench.

Release 2.3, three mends
------------------------

Release 2.3 has the grade's RTL with the mends of three faults of release
2.1 (``grade1300lp/rtl.patch``) on the copy that release 2.2's flow builds
(``grade1300sp/design.json``), judged by the same locked bench, which passes
on it unchanged, in ``signoff/anglesite_chest_1300sp.toml`` with release
2.2's goals and planted fault. Each mend has a check that failed before it
and passes after it, and a bad input that takes the mend out again:

* RESETS and the register checks (``tests/mends/mends_tb.sv``, ``make
  mend-tests``, ``reset_checks`` at 6 and 3 lanes in the two-state build,
  from random start values). Two updates of different data and DIAG_LOAD
  (cases ``limits`` and ``small``) run the three cases of a core reset
  against a tap read and a HEALTH/SCALE read: a 20 ns and a one-cycle reset
  between the halves of the reads, a reset while the correlator writes the
  bank, and reads before any update. The documented checks must reject each
  and accept the same reads with no reset between them; RESETS must rise by
  one per core reset, keep its upper bits at 0, ignore writes and clear on
  a register-port reset. Without RESETS (``tests/mends/bad_resets.patch``,
  ``make mend-tests-bad``) 7 of the 22 checks fail, as on release 2.1.
* STATUS bit 8 (``busy_status``): the register file's STATUS word is sampled
  in every core cycle from the engine's take to the acceptance of the last
  beat, and STATUS is also polled on the port. With bit 8 as in release 2.1
  (``tests/mends/bad_busy.patch``) both bits are low in two cycles of every
  update. The port's polling never caught those two cycles, so the
  sampled word carries this check.
* Reset values of M7 and of the sources of their next values (``make
  m7-xprobe-2.1``; ``tests/m7_xprobe/xprobe_tb.sv``): from a power-up with
  every register unknown, both resets, one preamble and register reads of
  ID, STATUS, UPDATES, SCALE, HEALTH, TAP_SEQ, RESETS and taps for 19,000
  core cycles, no control output may be unknown after the resets, all 20
  M7 registers must be known, 32 beats must leave, and their checksum must
  equal release 2.0's in the same simulation. The same probe runs on a
  generic netlist of the RTL from the open synthesis with its own cell
  models (``scripts/generic_netlist.py``, ``make m7-xprobe-generic``) and on
  the synthesized netlist with the kit's cell models, in which a flop with
  an unknown clock edge turns unknown (``scripts/xprobe_netlist.py``, ``make
  m7-xprobe-netlist``). With the M7 registers and their sources as in
  release 2.1 (``tests/mends/bad_reset_values.patch``) the RTL probe fails
  with 15 registers and ``wgt_data`` unknown (``make m7-xprobe-bad``) and
  the generic netlist sends no beat in 19,000 cycles (``make
  m7-xprobe-generic-bad``).

Results of run r23-signoff-4 (commit eb8f43e, ``runs/release-2.3.rst``):
SIGNOFF PASS under the ordinary bars, 29 checks passed, the standard cells
at 33.496 mW against the goal of 33.54 (34.12 mW in the layout before,
r23-signoff-3 at commit ec916bd, which failed that goal alone). Bench 16 of
16, gate-level runs 24 of 24, coverage 99.4% of lines and 98.6% of
branches, 28 of 30 and 19 of 20 mutants caught with release 2.1's three
survivors, the planted fault caught. Every own check, directed test, probe
and bad input above passed as required, and the package caught 37 of 37
bad inputs. The port comparison (r23-signoff-3, commit 963fa63) with release 2.0's RTL (``make
release-compare``) found no difference in two or in four states over the
bench's 12 runs, and reported the planted stale enable in both modes.

Weaknesses of release 2.3: a reset of the register port clears RESETS, so
a check across one, or across both resets together, is not protected (row
F1 of :doc:`design_review`, mended in release 2.4); ID keeps version 2 (row
F7); the kit-model probe of a netlist is
pessimistic where an unknown clock-gate enable meets a register whose
input equals its value, which the silicon resolves, and a model that loads
on such an edge passes release 2.1's netlist too, so the kit's models are
the ones the check takes; the directed tests run in the two-state build
only, and the probes in four states on one preamble.

Release 2.4, SINCE_RESET
------------------------

Release 2.4 is release 2.3's tree with ``eco24/rtl.patch``, judged by the
same locked bench in ``signoff/anglesite_chest_eco24.toml``, and laid out as
an ECO on release 2.3's final layout (:doc:`eco24`). Its directed tests are
those of release 2.3 on the patched tree (``make mend-tests``), in the
two-state build from random start values at 6 and 3 lanes:

* ``port_resets``: after update A, a shared read (SINCE_RESET, UPDATES,
  HEALTH, TAP_SEQ, taps 0 to 63, then taps 64 to 127, TAP_SEQ, SCALE,
  STATUS, UPDATES, SINCE_RESET) with update B between the halves, once with
  ``rst_reg_n`` and ``rst_core_n`` low together for 20 ns and once with
  each alone, 200 core cycles apart, after a core reset that makes RESETS
  read 1. The run fails unless RESETS, TAP_SEQ, UPDATES and STATUS read as
  release 2.3's rule accepts, and both checks must reject the data. A
  shared read of B with no reset must be accepted after each case.
* ``nested_checks``: checks inside checks, judged with the SINCE_RESET
  reads between them. An inner check wholly after both resets must accept
  B and the outer one must reject, both checks opened before a reset of
  each domain must reject, and a nested pair with no reset must accept.
* ``reset_checks``: release 2.3's cases (a 20 ns and a one-cycle core reset
  between the halves, a torn bank, reads before any update) on the new
  rule, RESETS as in release 2.3, every SINCE_RESET read against the
  bench's own count, and a read up to 0xFFFF, where the count must stay and
  a check across it must accept.

On release 2.3's tree (``tests/mends/bad_since_reset.patch``) these three
tests fail at both lane counts, as they do without RESETS and SINCE_RESET
(``bad_resets.patch``); with a count that wraps (``bad_wrap.patch``)
``reset_checks`` fails (``make mend-tests-bad``). ``busy_status`` and its bad
input stay as in release 2.3. The four-state probe reads SINCE_RESET too
and runs on the patched tree (``make m7-xprobe-2.4``). The ECO layout has
the own checks of every release (``make eco24-own-checks``), the check of
cells that drive nothing with the ECO's kept cells left out by name, which
fails on a spare renamed and on the list without its first name (``make
eco24-unloaded``), and the package with its bad inputs.

Results of run r24-signoff-1 (commit 8465a83, ``runs/release-2.4.rst``):
SIGNOFF PASS under the ordinary bars, 30 checks passed, the frozen check
with no change to pins, pin order, outline or placement, 159 cells added
and 259 nets routed again against bounds of 210 and 500, and the standard
cells at 33.498 mW against the goal of 33.54. Bench 16 of 16, gate-level
runs 24 of 24, coverage 99.3% of lines and 98.4% of branches, 28 of 30 and
19 of 20 mutants caught with release 2.1's three survivors, the planted
fault caught. The locked bench never reads SINCE_RESET, so the count's
increment is among the 13 lines and 14 branches that it leaves uncovered;
the directed tests reach it. Every own check, the check of cells that drive
nothing, the directed tests with their bad inputs and the four-state probe
passed, and the package, written again at commit 3b7b10f after a mend of
its make, caught 37 of 37 bad inputs. The port comparison with release
2.0's RTL (``make eco24-compare``, run r24-compare at commit 41a6ec2) found
no difference in two or four states over the bench's 12 runs; the planted
difference of ``make release-compare`` was not run again. Under the release
bars (``make eco24-signoff SIGNOFF_JOBS=8`` at commit 41a6ec2, run
r24-release-bars) the sign-off gave SIGNOFF PASS with 31 checks passed, the
record among them, and the own checks, directed tests, probe and package
passed again.

Weaknesses of release 2.4: the checks hold where one agent reads
SINCE_RESET, since reads that the checking agent does not count can make it
accept mixed data after a reset. Reads in flight across either reset, an
access in the first ``clk_reg`` cycle after a reset and ``clk_reg`` stopped
during a core reset were reasoned about, not simulated. The old cones of
the 16 read data bits (38 cells) stay in the layout, driving nothing. The
four-state probes of a generic and of the synthesized netlist ran on
release 2.3's netlists, not on release 2.4's. ID keeps version 2 (row F7).

Continuous integration
----------------------

``make ci`` is the test command, and ``.ci/run`` installs what it needs and
calls it. It runs three sequences side by side, at five threads each.

The first is that of release 1.0 and 1.1: the reference model's self-checks
and a comparison of the committed test cases with a fresh run of the
generator, the unit tests, the engine testbench against the schedule model,
``signoff run --only lock,design,bench,coverage,mutants``, the 1.2 GHz flow at
full size through detailed routing, ``scripts/check_floorplan.py`` on the
placed design, ``signoff run --early`` on the placed DEF, a check of the
router's violations and slack against ``tb/pending``, equivalence of
the routed netlist with the RTL, the same check on a copy with ``wgt_valid``
inverted, which must be refuted with a counterexample, the patched model
and bench of release 1.1 (``make eco1-model-check eco1-bench``), and the
margin of ``test=backpressure`` over periods and phases with its bad input
(``make backpressure-margin``).

The second is the 1.3 GHz grade: the grade's bench at 769 ps
(``make grade1300-bench``, ``signoff run --only design,bench`` of the grade's
configuration, which includes ``test=backpressure``), synthesis of the
patched RTL at 769 ps, its flow through detailed routing, the floorplan check with the
grade's settings, ``signoff run --early`` on its placed DEF against the
grade's limits, the clock check on the routed layout with the route stage's
extraction (``route-clock-check``), the router and slack check with the grade's pending
keys (``g1300_route_setup`` and the like), and equivalence of its routed
netlist with the patched RTL.

The third is release 2.3 in the same way as the grade: its bench at 769 ps
(``make grade1300sp-bench``), the directed tests of the register file on
release 2.4's tree and their bad inputs (``make mend-tests
mend-tests-bad``), the four-state probes on its
RTL, on its tree without the reset values of M7, on a generic netlist of
its RTL and of that tree (``make m7-xprobe-2.1 m7-xprobe-bad
m7-xprobe-generic m7-xprobe-generic-bad``), the dump of the block's port
activity on the workload that its synthesis reads, synthesis, the probe on
the synthesized netlist (``make m7-xprobe-netlist``), the flow through
detailed routing, the floorplan check with its settings, ``signoff run
--early``, the clock check, the router and slack check with its pending keys
(``g1300sp_route_setup`` and the like), the spare stage with its routing,
the spare check on its DEF with its refusal of a moved map cell, and
equivalence of its netlist, spares in, with the RTL. Release 2.4 follows:
its bench (``make eco24-bench``), the four-state probe on its tree, release
2.3's stages to the final layout, the ECO stage, the check of cells that
drive nothing (``make eco24-unloaded``) and equivalence of the ECO netlist
with the patched RTL (``make eco24-equiv``). The machine's 15 cores take
three sequences at five threads.

The ECO layout of release 1.1, release 2.1's layout and the stages after
routing of the grade and of release 2.2 are built and judged by ``make
signoff``, not in CI.

Run ci-local-6 (``.ci/run`` with an empty ``HOME`` in a clean checkout of
commit 8395838 with an empty build folder) passed in 1,688 s with release
2.4's bench, probe, ECO stage, check of cells that drive nothing and
equivalence after release 2.3's sequence. Run ci-local-5 (``.ci/run`` with an empty ``HOME`` in a clean checkout of
commit d6e8b5c with an empty build folder, beside a sign-off of release 2.3)
passed in 1,599 s with release 2.3's changed clock tree and repair. Run
ci-local-4 (``.ci/run`` with an empty ``HOME`` in a clean checkout of
commit d3ee938 with an empty build folder) passed in 1,254 s with release
2.3's sequence. Its first attempt at commit 963fa63 stopped at the first
sign-off call, which refuses a project with both ``tb/pending`` and
``signoff/pending``; the open item moved to ``tb/pending``. Run ci-local-3 (``.ci/run`` with an empty ``HOME`` in a clean checkout of
commit e8cf41b with an empty build folder) passed in 1,407 s with release
2.2's sequence in place of release 2.1's, and that sequence passed again at
commit 07c1eb6 in the same checkout's build (``make ci-grade1300sp``). Run
ci-local-2 (the same at commit 366837d) passed in 1,660 s, with at most
10.6 GB of memory in use on the machine (sampled every 20 seconds); the
grade's sequence ended after about 16 minutes and release 2.1's after about
26. Its first attempt at commit 7005c3f (ci-local-1) stopped on release
2.1's floorplan check, fixed in 366837d.

