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

Each run uses one case. The review findings (R) and the checks are those of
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
       preamble end), then random at 10%, so update 1 leaves during update
       2's substitution. All beats, held beats stable, STATUS weights
       pending, UPDATES, and SCALE of the held update and of each update on
       the port. The three updates differ in SCALE in most bits, and the
       second has zero weights, so a beat of the wrong update shows.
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
     - limits
     - The six limit updates, as in the workload run: full-scale taps, zero
       samples, saturated weights and the ends of rsqrt. Beats, taps, SCALE.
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

The eleven runs simulate about 852,000 core cycles in all. In the sign-off
command's bench check, run on a copy of the project with the RTL of the time,
they took 8.5 s together on two cores of the shared project machine, against
its limit of 40 s, and gave ``bench_update_cycles`` 16,046 at six lanes.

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

The sign-off command's mutant check, run on the same copy, caught 25 of the
30 mutants drawn over all modules (the bar is 26) and 17 of the 20 in control
logic (the bar is 14). Each of the eight survivors left every register read,
every accepted beat and every update time unchanged in all nine runs, when
traced against a run without a mutant, so none of them showed at the ports
in these runs. They need a test below the top level, or a proof that they
change no output.

Not covered
-----------

* A flag set in the same cycle as a write of 1 to it (the table of
  :doc:`interface`, section Where requests meet). The bench cannot place a
  write at that cycle from the port.
* A write in flight across the first sample of a preamble, for which either
  outcome is allowed.
* Scan shift, scan chains and X propagation. ``scan_en`` is low throughout
  and the simulator has two states, so these are outside this bench.
* Any ``LANES`` but the default build of the top; the bench adapts to the ID
  register but is run on one build.
* Wait cycles of a tap read against the engine's preload reads are not
  measured; only the values read are checked.
* ``clk_reg`` starts at one phase in each run, eleven in all. The core reset
  run has eight pulse widths at each of its two phases, one long core reset
  and one during the output, and the register reset run five resets.
