The 1.3 GHz grade at lower power
================================

Release 2.1 is release 2.0 drawing less power on the workload. Its function
is that of release 2.0, bit for bit and cycle for cycle at every port, at
the same 769 ps core period, in the outline of release 1.0 with every pin
where release 1.0 has it. The target is a workload power of at most
125.7 mW by the sign-off power check (10% below release 2.0's 139.7 mW),
with the update no slower than 16,046 cycles. Every limit of the grade
(``signoff/anglesite_chest_1300.limits.toml``) holds, and the configuration
``signoff/anglesite_chest_1300lp.toml`` adds the two goals.

The RTL is that of release 2.0 with one patch, ``grade1300lp/rtl.patch``,
which make applies to a copy of release 1.1's patched sources
(``build/g1300lp/src/tree``). The ID register reads as in release 2.0. The
flow is the grade's, with ``flow/settings_1300lp.tcl`` over its settings,
from synthesis in ``build/g1300lp``, and the make targets are
``grade1300lp-*``. The RTL, patches and flows of releases 1.0, 1.1 and 2.0
are unchanged, so that they rebuild byte-identical.

Where the power goes
--------------------

Release 2.0's 139.7 mW (run power-2.0 on the files of release-2.0-2, commit
e9cc1fc; ``runs/power-2.0.rst``):

============================================ ========
Part                                         mW
============================================ ========
Macros, fixed by the limits (18 x 1.5)       27.00
Macros, clock pins by their Liberty          62.97
Macros, leakage and other pins               2.41
Clock tree (2,765 gates, 3,983 buffers)      18.15
Flops                                        14.55
Logic                                        14.65
**Total**                                    139.74
============================================ ========

The macros' Liberty charges 1.345 pJ on each clock edge with no condition
on ``ce_in``, so each macro clocked in every cycle draws 3.50 mW by it, more
than twice the 1.5 mW that the specification takes for a macro accessed in
every cycle. The macros are accessed in 1.1% (a covariance bank) to 33.9%
(a pilot buffer) of the workload's cycles. The standard cells draw 47.35 mW
in all, so a cut of 14.0 mW taken from them is 30% of them. Of the standard
cells, the lanes take 21.4 mW with 10.3 mW of clock tree above them, and
their operand, pipeline and accumulator registers already load only when a
product, preload or write is issued. The clock gates are many and small:
of 2,765 ``ICGx1`` gates, 2,435 have 6 flops behind them and only the
snapshot's and the correlator's gates more than 6, and 1,724 have clock
buffers between the gate and its flops.

What counts toward the target
-----------------------------

Two goals stand in the configuration. The first is the figure that the
target names, ``power_mw`` at most 125.7 mW. The second holds the standard
cells (``power_mw - macro_power_mw``, 47.35 mW in release 2.0) to at most
33.32 mW, so that the 14.0 mW come out of the design and not out of the
macros' model. A clock gate in front of a macro (M1) lowers the first
figure by far more than a production memory would save, because the model
charges a whole access to every clock edge. Its real saving is not known
from the kit, and the plan does not count it toward the target.

Measures
--------

Each measure names the line of the breakdown that it acts on and its
saving estimated from that breakdown. Each trial is judged by the
sign-off's power check with the workload's activity on its routed layout,
with both figures; an estimate at placement from a dump of the gate-level
workload was tried and took longer than routing and the check together
(``runs/grade-1300lp.rst``).

====== ============================================ ============ ========== ==========
Name   Acts on                                      Figure (mW)  Saving,    Saving,
                                                                 power_mw   cells
====== ============================================ ============ ========== ==========
M1     Macros' clock pins, and their buffers         62.97, 0.38  52.6       0.4
M2     Crossbar first stage, flops and leaves        0.79 + tree  0.9        0.9
M3     Solver control, registers loaded each cycle   1.78 + tree  0.3        0.3
M4     Clock gates: fewer, larger, beside flops      2.75 + 2.97  3          3
M5     Synthesis weighted for power, by activity     14.65 logic  2          2
M6     Clock tree buffers and sizing recovery        15.36 tree   1.5        1.5
M7     Flops without a gate that rarely change      2.65 seq     1.7        1.7
Sum                                                              62         10
====== ============================================ ============ ========== ==========

Before M7, the sums left an estimate of about 80 mW for ``power_mw``, well
below 125.7 mW, and about 39 mW for the standard cells, some 6 mW above
their 33.32 mW, so the plan expected the second goal to stay open after
three attempts. The measures saved more than estimated on the clock tree
(M4 and M6 took it from 18.15 to 7.82 mW in attempt 3), and M7 was added
after attempt 3. Each attempt is kept as a run record with both figures:

- Attempt 1: M1 to M3, the RTL patch, with the flow of release 2.0.
- Attempt 2: attempt 1 with M4 in synthesis and the clock tree.
- Attempt 3: attempt 2 with M5 and M6.
- Attempt 4: attempt 3 with M7, added after attempt 3 left the standard
  cells 1.67 mW above their goal. M7 came after the plan's review and was
  not part of it; its checks are those of the other RTL measures, and a
  cycle-by-cycle comparison of every port against release 2.0's RTL on the
  bench's tests, kept since release 2.2 as ``make grade1300lp-compare``. The
  review of release 2.2's plan read M7 (:doc:`design_review`, row S6).
- Attempt 5: attempt 4 with M6's sizing recovery, after attempt 4 left the
  standard cells 0.03 mW above their goal.

M1, a clock gate for each SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper puts a clock gate (``chest_clock_gate``) in front of its
macro's clock pin, enabled by the wrapper's own access (``ce``, the OR of
its requests) and by the core reset, with ``scan_en`` as its test enable.
The chip enable stays as it was. A macro is then clocked only in the cycles
in which it is accessed. By the macros' Liberty that saves 3.50 mW times
the share of cycles without an access: 18.5 mW on the pilot buffers, 27.1
on the covariance banks, 3.4 on the taps and 3.2 on the substitution bank,
52.2 mW in all. The tree's SRAM buffers (0.38 mW) give way to the gates.

The saving is the one that the kit's model prices, and it is counted
toward ``power_mw`` only. A memory whose enable is
low on a clock edge spends less than on an access, and the kit's model does
not say how much less, so the share of this saving that a production memory
would show is not known here. The clock pin's load and the buffer beside it
are saved in any case.

With the gate closed the macro's read data stops changing. In release 2.0
the model drives unknown read data after every idle edge, which the
workload's simulation turns into new values, so the read multiplexers and
the bank read registers' inputs toggled where a production memory would
hold its word. The first trial lists the power of these read-data nets and
their loads before and after, and that change is not counted as a saving.

Function. A macro acts only on a clock edge with ``ce_in`` high, and every
such edge still reaches it. On an edge without an access the model sets
``rd_out`` to unknown; with the gate closed ``rd_out`` keeps the last word
read instead. Every reader of ``rd_out`` takes it in the cycle after its
read, so no reader sees the difference.

- Core reset alone: the gate is open while the core reset is asserted, as
  every gate of the design is, so the macros are clocked as in release 2.0
  while their requests are held low.
- Register reset alone: no macro request comes from the register domain
  without crossing into the core first, and the gates do not see
  ``rst_reg``.
- Scan shift: ``scan_en`` opens every new gate, so the macros see every
  shift clock as in release 2.0.
- The register port's crossing: a register access reaches a bank only as a
  core-domain request after the synchronizer, and that request opens the
  bank's gate in the cycle of the access.
- ``wgt_ready`` low with a beat held: the beat is held in the weight
  output's registers. The substitution bank is read only when the weight
  output takes the next word, and that read opens its gate.
- A preamble arriving mid-update: capture writes its buffer set through
  the set's own wrappers, each opened by its own write requests, while the
  correlator and the snapshot read the other set through theirs.

M2, the crossbar's first stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``first_a`` (384 bits) and ``first_b`` (108 bits) load in every cycle and
are zero unless a bank read is picked. They load now when a read of their
group is picked, in the cycle after one (to return to zero), and during the
core reset (they have no reset, and release 2.0 clears them then because no
read is picked). In every other cycle they would load zero while holding
zero. Saving: their flops' clock power in the 98% of cycles without a read,
about 0.7 mW, and the leaves of the tree above them, less the new gates.

M3, registers of the solver control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers of ``chest_seq`` that load in every cycle and rarely change get
an enable only where the enable is an existing signal, or that signal one
cycle late, and the value provably stays that of release 2.0 in every
cycle. Only ``this_elem`` qualified: it follows ``cov_e``, which moves only
at the end of a covariance pass, so it loads in the cycle after a pass end
and during the core reset. The patch's comment gives the reason. M7 takes
the rest.

M4, fewer and larger clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis may use the kit's larger clock gates and puts up to a set number
of flops behind one gate, so registers with one enable share a gate and the
tree reaches fewer gates. The gates that synthesis infers take ``scan_en``
as their test enable in the scan swap, as in release 2.0. It acts on the
2,765 gates (2.75 mW), the buffers behind them (2.97 mW) and the part of
the tree above them that runs in every cycle.

M5, synthesis weighted for power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis is given a weight on power and the activity of the block's ports
on the workload (a dump of the locked bench's ``test=workload`` at the
block's ports), so that it sizes and gates by what moves. It acts on the
logic (14.65 mW) and the flops. It is kept only if the layout still meets
the clock at 769 ps.

M6, clock buffers and sizing recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Smaller leaf buffers where the tree's slew and skew limits allow, and cells
on paths with slack sized down after the clock tree. Each is kept only where
hold, setup and the tree's insertion and skew stay within the limits. Only
the first part was built in attempt 3: the tree builder's root buffer behind each clock
gate (a ``BUFx24``) is swapped for a ``BUFx8`` where it drives flops and a
``BUFx12`` where it drives buffers (``clock_gated_root_buffers`` in
``flow/settings_1300lp.tcl``). Sizing recovery came in attempt 5: on the
global routes, after setup repair and before hold repair, every path with
slack gives it to power down to 10 ps (``power_recovery_margin`` in the
same settings), twice the repair's own setup margin, since the grade's
layouts have gained slack from global to detailed routing. Release 2.3's
flow has the tree builder size that buffer itself (:doc:`grade_1300sp`,
section Results).

M7, flops that load only a new value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After attempt 3, 1,553 flops still had no clock gate, and their clock pins
drew 2.65 mW of the 13.83 mW of flops. Most are control registers that load
in every cycle and rarely change: in release 2.0 the solver control's
registers change in 1.0% of the cycles (1,091 flops without a gate), the
crossbar's in 2.9% (552), and the lanes' control pipeline holds a mode
that stays ``NOP`` between issues (234). M7 gives 771 bits in 39 registers
of the solver control, the crossbar's read and channel pipeline and the
lanes' mode pipeline an enable that is their new value differing from the
held one, or the core reset where the register loads during reset in
release 2.0 (``if (rst || new != q)``). Synthesis then puts them behind
clock gates. A register that takes the value it holds is unchanged by
skipping the load, so every register holds release 2.0's value in every
cycle. Left out: the solver's ``eq_*`` registers (on the critical paths),
the weight output's ``now`` and the reset delay.

Function. The enable compares the register's own next value with its
output. Each of the 20 registers without a reset value in release 2.0 takes
0 in the core reset from release 2.3 on (in release 2.1 they had none, or
loaded their new value during the reset), and so do the sources of their
next values that had none: the covariance pass's first element
(``cov_e``), the group of the next factor step (``nxt.g``) and the
crossbar's tap and substitution channels. A held value is then known from
the reset on, and so is its comparison, in RTL and in gate-level four-state
simulation alike. Without the sources' reset values a register could take
a partly unknown next value whose known bits differed from the held ones,
and then keep its unknown bits for good, where release 2.0 reloads in every
cycle. In the first cycle after the core reset such a register holds 0
where release 2.0 holds the value that it loaded in the last reset cycle or
before it. From the next cycle on, its value in each cycle is that of
release 2.0 in every mode and ordering, since a register that takes the
value it holds is unchanged by skipping the load. Register reset alone, the
register port's crossing, ``wgt_ready`` low and a preamble mid-update change
only the registers' inputs, which the enable follows. Scan shift: the gates
that synthesis puts in take ``scan_en`` as their test enable, as in M4. The
synthesized and routed netlists are proven equal to the changed RTL, and
the bench passes on it in the two-state build that sign-off runs it in.
Four-state probes from a power-up with every register unknown, through one
update and register reads, check that no control output is unknown after
the resets and that the weights are release 2.0's: on the RTL
(``make m7-xprobe-2.1``, which also requires every M7 register known), on
a generic gate-level netlist of the RTL (``make m7-xprobe-generic``) and on
the synthesized netlist with the kit's cell models
(``make m7-xprobe-netlist``).

Judged and not taken
~~~~~~~~~~~~~~~~~~~~

- Operand isolation in the lanes: the operands load only when a product is
  issued, so an idle multiplier already sees no new input.
- Gating the macros' chip enables: the figure does not change with
  ``ce_in``, and the chip enables already follow the requests.
- A gate at the root of each lane's branch: the lanes issue in 74% of the
  cycles, so at most 26% of their 10.3 mW of tree could be saved, with a
  new clock structure. Left unless a trial needs it.
- The snapshot line and the capture registers shift real samples.

Checks of the function
----------------------

The locked bench runs on the changed RTL at 769 ps, on its synthesized
netlist and on its routed netlist (sign-off's bench and gate-level runs),
with coverage and mutants. The configuration plants a fault in a new
gate's enable (``tests/faults/lp_gate_early.patch``) which the bench must
catch. The routed netlist is proven equal to the changed RTL, and the own
checks (scan shift through every chain, four-state reset, SLVT share, clock
insertion and skew, unloaded cells, pins equal to release 1.0) run on the
release 2.1 layout.

Results
-------

Attempt 5 (commit 7e2156f) is the layout of release 2.1. Its sign-off
(run lp-signoff-1, ``runs/grade-1300lp.rst``) gives, against release 2.0's
(release-2.0-2, commit e9cc1fc; ``runs/power-2.0.rst``), in mW on the
workload at the typical corner, figures that the release run (release-2.1,
commit 118e40d, ``runs/release-2.1.rst``) gave again on the same layouts,
rebuilt byte for byte, with SIGNOFF PASS on all four releases:

=============================== ============ ============
Figure                          Release 2.0  Release 2.1
=============================== ============ ============
``power_mw`` (goal 125.7)       139.74       73.41
``workload_energy_nj``          11,229.9     5,899.6
Macros (27.00 fixed)            92.38        40.20
Standard cells (goal 33.32)     47.35        33.21
Clock tree                      18.15        7.47
Sequential                      14.55        12.26
Combinational                   14.65        13.49
Leakage, all                    2.42         2.38
Update cycles (goal 16,046)     16,046       16,046
Setup slack, SS                 +21.1 ps     +25.0 ps
Hold slack, FF                  +9.5 ps      +9.4 ps
=============================== ============ ============

By unit, the unit's own power and the clock tree above it
(``runs/grade-1300lp/breakdown-5.txt`` against
``runs/power-2.0/breakdown.txt``): covariance and lanes 21.36 + 10.32
against 19.76 + 4.16, crossbar 2.62 + 2.86 against 1.80 + 1.03, solver
control 1.89 + 1.99 against 1.06 + 0.93, snapshot 1.87 + 1.31 against
1.74 + 0.57, and the SRAM macros by their Liberty 65.45 against 13.26.

Of the 66.3 mW saved, 52.2 mW are the macro gates' (M1), which the
macros' model prices and which the plan does not count toward the target
(section What counts toward the target). Without them ``power_mw`` would
be about 125.6 mW, and the standard cells' 14.1 mW is the saving that
stands whatever a production memory does. The standard cells' goal is met
by 0.11 mW. The flow repeats its layout byte for byte: attempt 4's layout,
built at seven threads and again at five, came out the same, and ``make
signoff`` builds release 2.1 at six, as attempt 5 was built.
