Integration
===========

``anglesite_chest`` is delivered as a hard block for the modem's top level.
It is one flat level of 225.72 x 173.61 um (39,187 um2) in ASAP7, with its
pins on M4 and M5 at the die edge, signal routing on M2 to M7 and its own
supply mesh on M8 and M9. ``make handoff`` builds the package from the final
layout into ``build/handoff/``, with a manifest that gives each file's
command, commit and checksum.

======================================= ==========================================
File                                    Contents
======================================= ==========================================
``anglesite_chest.gds``                 the layout, the kit's cells merged; the
                                        SRAMs are abstracts, since the kit has no
                                        layout for them
``anglesite_chest.v``                   netlist for timing, without fill and tap
                                        cells
``anglesite_chest_lvs.v``               netlist with supply connections and the
                                        fill and tap cells, for layout versus
                                        schematic
``anglesite_chest.spef``                parasitics of the final layout
``anglesite_chest_func.sdc``,           the constraints of both modes as sign-off
``anglesite_chest_shift.sdc``           reads them
``anglesite_chest_MODE_CORNER.sdc``     the same with the reference registers of
                                        the port budgets written in, so that they
                                        need no helper procedures
``anglesite_chest.lef``                 abstract: size, pins, obstructions, and
                                        the M9 supply straps as VDD and VSS pins
``anglesite_chest_CORNER.lib``          timing models at the slow, typical and
                                        fast corners
``anglesite_chest_CORNER_clocks.txt``   the clock arrival that each model's
                                        budgets count from
``pin_order.csv``                       every port bit with its edge, layer and
                                        place
``update_cycles.tsv``                   the measured update cycles and their run
``check_views.rpt``,                    the checks of the package below
``top_read_CORNER.rpt``
``manifest.tsv``                        each file's command, commit and checksum
======================================= ==========================================

Figures below are from the sign-off run of release 1.0 (closure-2, commit
2757405) and the hand-off package built from it, unless a row says
otherwise.

Release 1.1
-----------

Release 1.1 is the layout of release 1.0 with the solve-health report added
by an ECO (:doc:`eco`). For the top level it changes only this:

* The register file has HEALTH at 0x024, bit 3 of STATUS and version 2 in
  ID (:doc:`interface`, section HEALTH and STATUS bit 3). The register
  port's protocol and timing are unchanged.
* ``make eco1-handoff`` writes the package into ``build/eco1/handoff/`` with
  the same files and checks as release 1.0. Its check of the views also
  compares every pin with the final DEF of release 1.0: all 363 pins have the
  same edge, layer and rectangle in the DEF and in the LEF, and the outline is
  the same, so a top placed for release 1.0 takes release 1.1 in its place.
* No cell of release 1.0 moved. The new cells sit in free sites beside the
  lanes, the sequencer, the weight output and the register file, and only
  the nets they touch were rerouted.
* Scan chains 2 to 12 are longer by 1 to 30 flip-flops (1,200 to 1,231 flops
  a chain on ``clk_core``, 121 on ``clk_reg``), since each new flop is
  stitched next to its nearest flop. A tester pattern set of release 1.0 must
  be regenerated.

Figures of release 1.1 from its sign-off run (release-1.1, commit fafde5e,
``runs/release-1.1.rst``), against release 1.0's:

=============================== ================= =================
Figure                          Release 1.0       Release 1.1
=============================== ================= =================
Setup slack, SS                 +28.4 ps          +28.7 ps
Hold slack, FF                  +9.7 ps           +8.7 ps
``clk_core`` insertion, SS      350.1 ps          350.5 ps
Skew, SS, SRAM pins in          52.7 ps           52.7 ps
Samples hold at FF, top read    6.9 ps            7.1 ps
Power, workload                 128.7 mW          128.8 mW
Static IR drop, VDD / VSS       0.93% / 1.45%     0.93% / 1.45%
Update cycles                   16,046            16,046
=============================== ================= =================

The package's figures of release 1.1 are in ``build/eco1/handoff`` after
``make eco1-signoff``.

Release 2.0, the 1.3 GHz grade
------------------------------

Release 2.0 is the function of release 1.1 with ``clk_core`` at 1.3 GHz
(769 ps), implemented again from synthesis (:doc:`grade_1300`). For the top
level it differs in this:

* ``clk_core`` runs at 769 ps. The port budgets keep their values in
  picoseconds (375 ps into the samples, 330 ps out of the weights and into
  ``wgt_ready``, both counted from the block's mean clock arrival), so the
  block's own share of the cycle is 64 ps shorter on each. The register port
  is unchanged at 250 MHz, and its crossings are bounded by one core period,
  769 ps.
* An update takes the same 16,046 core cycles, 12.3 us at 1.3 GHz against
  13.4 us at 1.2 GHz, and the bound of 17,000 cycles is 13.1 us. The pilot
  spacing of the frame may shrink to match.
* The outline, pins, layers and supply bumps are those of release 1.0: the
  view check compares every pin with release 1.0's final DEF (all 363
  equal in the DEF and in the LEF, run release-2.0). A
  top placed for release 1.0 or 1.1 takes release 2.0 in the same site.
* The scan chains are balanced again, 1,207 to 1,208 flops on each of the 15
  chains of ``clk_core`` and 121 on ``clk_reg``. A tester pattern set of
  release 1.0 or 1.1 must be regenerated.
* ``make grade1300-handoff`` writes the package into
  ``build/g1300/handoff/`` with the same files and checks as release 1.0.
  Its Liberty models are timed at 769 ps, and its constraints carry 769 ps
  as their own value, with the crossings bounded to match.

Figures of release 2.0 from its sign-off run (release-2.0-2, commit e9cc1fc,
``runs/release-2.0-2.rst``, whose layout is byte-identical to that of run
release-2.0), against release 1.1's (release-1.1, commit fafde5e):

=============================== ================= =================
Figure                          Release 1.1       Release 2.0
=============================== ================= =================
Core clock period                833 ps            769 ps
Setup slack, SS                 +28.7 ps          +21.1 ps
Hold slack, FF                  +8.7 ps           +9.5 ps
``clk_core`` insertion, SS      350.5 ps          348.5 ps
Skew, SS, SRAM pins in          52.7 ps           46.3 ps
Samples hold at FF, top read    7.1 ps            4.1 ps
SLVT share                      0%                6.68%
Power, workload                 128.8 mW          139.7 mW
Static IR drop, VDD / VSS       0.93% / 1.45%     1.00% / 1.53%
Update cycles                   16,046            16,046
Update time                     13.37 us          12.34 us
Synthesized cells               86,204            89,406
=============================== ================= =================

Release 2.1, the 1.3 GHz grade at lower power
---------------------------------------------

Release 2.1 is the function of release 2.0, bit for bit and cycle for cycle
at every port, at the same 769 ps, drawing 73.4 mW on the workload against
139.7 mW (:doc:`grade_1300lp`). For the top level it differs from release
2.0 in this:

* Each SRAM is clocked through a clock gate of its own, open in the cycles
  in which it is accessed, during the core reset and whenever ``scan_en``
  is high. The block's clock pins, modes and constraints are unchanged.
* The layout is new from synthesis: the scan chains hold 1,217 to 1,218
  flops on each of the 15 chains of ``clk_core`` and 121 on ``clk_reg``
  (18,379 flops), so a tester pattern set of release 2.0 must be
  regenerated.
* Outline, pins, layers and supply bumps are those of release 1.0: all 363
  pins equal in the DEF and in the LEF (runs lp-signoff-1 and release-2.1).
* ``make grade1300lp-handoff`` writes the package into
  ``build/g1300lp/handoff/`` with the same files and checks as release 2.0.

Figures of release 2.1 and release 2.0 from the release run (release-2.1,
commit 118e40d, ``runs/release-2.1.rst``), which gave the figures of
lp-signoff-1 (commit 7e2156f) and of release-2.0-2 (commit e9cc1fc) again;
release 2.1's package there equals lp-signoff-1's in its timing views, its
abstract and its top reads:

=============================== ================= =================
Figure                          Release 2.0       Release 2.1
=============================== ================= =================
Core clock period                769 ps            769 ps
Setup slack, SS                 +21.1 ps          +25.0 ps
Hold slack, FF                  +9.5 ps           +9.4 ps
``clk_core`` insertion, SS      348.5 ps          312.2 ps
Skew, SS, SRAM pins in          46.3 ps           41.7 ps
Samples hold at FF, top read    4.1 ps            15.2 ps
SLVT share                      6.68%             2.79%
Power, workload                 139.7 mW          73.4 mW
Energy, workload                11,229.9 nJ       5,899.6 nJ
Static IR drop, VDD / VSS       1.00% / 1.53%     0.64% / 0.83%
Update cycles                   16,046            16,046
Synthesized cells               89,406            90,828
=============================== ================= =================

Release 2.2, spare cells
------------------------

Release 2.2 is release 2.1 with spare cells for metal-only changes
(:doc:`grade_1300sp`): the same RTL and function, the same 769 ps, through
routing the same layout byte for byte. For the top level it differs from
release 2.1 in this:

* 2,916 spare cells in 119 groups lie in free sites of the core, fixed.
  Their combinational outputs drive nothing, and their inputs are on tie
  cells of their own group. The package holds the spare-cell map
  (``anglesite_chest_spares.tsv``: instance, cell, group, location and
  orientation) for later ECOs, checked against the final DEF.
* The 60 spare flops are sinks of the ``clk_core`` tree and stages of the
  scan chains, each after the nearest flop of ``clk_core``: the chains of
  ``clk_core`` hold up to 1,226 flops (18,439 in all), and a tester pattern
  set of release 2.1 must be regenerated.
* Outline, pins, layers and supply bumps are those of release 1.0.
* ``make grade1300sp-handoff`` writes the package into
  ``build/g1300sp/handoff/`` with the files and checks of release 2.1, the
  map and its check added.
* A four-state simulation of releases 2.1 and 2.2 from power-up gives
  unknown weights (:doc:`grade_1300lp`, section M7). Two-state simulation,
  gate-level simulation from a random start and silicon are not affected.

Figures of release 2.2 from run sp-signoff-5 (commit e8cf41b,
``runs/grade-1300sp.rst``), signed off under the ordinary bars, and of
release 2.1 from the release run (release-2.1, commit 118e40d):

=============================== ================= =================
Figure                          Release 2.1       Release 2.2
=============================== ================= =================
Core clock period                769 ps            769 ps
Setup slack, SS                 +25.0 ps          +25.0 ps
Hold slack, FF                  +9.4 ps           +8.8 ps
``clk_core`` insertion, SS      312.2 ps          323.6 ps
Skew, SS, SRAM pins in          41.7 ps           50.6 ps
SLVT share                      2.79%             2.70%
Power, workload                 73.4 mW           73.6 mW
Update cycles                   16,046            16,046
=============================== ================= =================

The insertion and skew of release 2.2 leave out its 60 spare flops, whose
clock a change sets when it uses one.

Release 2.3, three mends
------------------------

Release 2.3 is the function of release 2.1 with three mends, and release
2.2's spare cells on a layout of its own from synthesis, at 769 ps in the
outline and pins of release 1.0. For the top level it differs from release
2.2 in this:

* The register file has RESETS at 0x026, the count of core resets since the
  register port's reset, and the documented checks of a tap set and of a
  HEALTH and SCALE pair read it before and after (:doc:`interface`, section
  Where requests meet). A core reset between their reads, a torn bank and a
  bank that no update has written are rejected. ID keeps version 2.
* STATUS bit 8 stays high until the weight output holds the update, so bit
  8 or bit 11 is high in every cycle from the engine's take to the
  acceptance of the last beat.
* The registers of measure M7 and the sources of their next values take
  reset values, so a four-state simulation from power-up keeps every
  control output known and sends the right weights, in RTL and in
  gate-level netlists.
* The weights, taps, HEALTH, SCALE and update cycles are those of release
  2.1 in every cycle of the bench's runs, in two and four states.
* The scan chains of ``clk_core`` hold up to 1,227 flops and the chain of
  ``clk_reg`` 138 (18,454 in all), so a tester pattern set of an earlier
  release must be regenerated.
* ``make grade1300sp-handoff`` writes the package into
  ``build/g1300sp/handoff/`` with release 2.2's files and checks, the
  spare-cell map among them.

Release 2.3 is signed off under the ordinary bars (run r23-signoff-4,
commit eb8f43e, ``runs/release-2.3.rst``). Figures of release 2.3 from that
run and of release 2.2 from run sp-signoff-5 (commit e8cf41b):

=============================== ================= =================
Figure                          Release 2.2       Release 2.3
=============================== ================= =================
Core clock period                769 ps            769 ps
Setup slack, SS                 +25.0 ps          +24.4 ps
Hold slack, FF                  +8.8 ps           +8.6 ps
``clk_core`` insertion, SS      323.6 ps          325.1 ps
Skew, SS, SRAM pins in          50.6 ps           44.3 ps
SLVT share                      2.70%             4.36%
Power, workload                 73.6 mW           73.7 mW
Standard cells (goal 33.54)     33.38 mW          33.50 mW
Update cycles                   16,046            16,046
Synthesized cells               90,828            91,477
=============================== ================= =================

Release 2.4, SINCE_RESET
------------------------

Release 2.4 is release 2.3 with SINCE_RESET, made as an ECO on release
2.3's final layout (:doc:`eco24`), in the outline and pins of release 1.0.
For the top level it differs from release 2.3 in this:

* The register file has SINCE_RESET at 0x027, the count of its own reads
  since the last reset of either domain, and the documented checks of a tap
  set and of a HEALTH and SCALE pair read it before and after in place of
  RESETS (:doc:`interface`, section Where requests meet). A reset of the
  register port, a core reset or both between their reads are rejected.
  RESETS reads as in release 2.3, and ID keeps version 2.
* The ``clk_reg`` scan chain holds 154 flops (18,470 in all), so release
  2.3's tester patterns must be regenerated.
* ``make eco24-handoff`` writes the package into ``build/eco24/handoff/``
  with release 2.3's files and checks.

Release 2.4 is signed off under the ordinary bars (run r24-signoff-1,
commit 8465a83, ``runs/release-2.4.rst``) and under the release bars (run
r24-release-bars, commit 41a6ec2). Figures of release
2.4 from that run and of release 2.3 from run r23-signoff-4 (commit
eb8f43e):

=============================== ================= =================
Figure                          Release 2.3       Release 2.4
=============================== ================= =================
Core clock period               769 ps            769 ps
Setup slack, SS                 +24.4 ps          +24.4 ps
Hold slack, FF                  +8.6 ps           +8.6 ps
``clk_core`` insertion, SS      325.1 ps          325.1 ps
Skew, SS, SRAM pins in          44.3 ps           44.2 ps
SLVT share                      4.36%             4.36%
Power, workload                 73.7 mW           73.7 mW
Standard cells (goal 33.54)     33.50 mW          33.50 mW
Update cycles                   16,046            16,046
Scan flops, ``clk_reg`` chain   18,454, 138       18,470, 154
=============================== ================= =================

The port budgets, clocks, resets and scan protocol of the sections below hold
for every release; their figures are release 1.0's, and the package of each
release gives its own.

Pins
----

Each interface sits on the edge that faces its neighbour in the modem: the
samples from the front end on the west edge, the weights to the equalizer on
the east edge, and the register port and the scan port on the south edge,
with ``clk_core`` and ``rst_core_n`` at the south-west corner, where the
modem's clock spine ends. Within an interface the pins follow the port list,
and buses run in bit order, LSB first, from south to north on the west and
east edges and from west to east on the south edge. Horizontal edges carry
their pins on M5 and vertical edges on M4, at a pitch of 0.096 um.

.. include:: pin_order.inc

The table is generated by ``scripts/pin_order.py`` from the final DEF, which
also writes each bit's position into ``pin_order.csv``. ``make handoff``
checks that the LEF, the DEF, the netlist and the timing models give the same
pins with the same directions, that the LEF and the DEF agree on each pin's
layer and position, and that each pin lies on its edge.

Clocks
------

``clk_core`` (1.2 GHz, 833 ps) enters at the south-west corner. Its tree
reaches 18,006 flops, 2,744 clock gates and the 18 SRAM clock pins.
``clk_reg`` (250 MHz, 4 ns) enters on the south edge and clocks only the 121
flops of the register front end. The two clocks are asynchronous, and every
signal between them passes a two-flop synchronizer or is held under a
synchronized handshake.

============== ========== =============== =============== ===============
Clock          Corner     Insertion (ps)  Mean (ps)       Skew (ps)
============== ========== =============== =============== ===============
``clk_core``   slow       350.1           306.5           52.7
``clk_core``   typical    262.5           229.8           39.5
``clk_core``   fast       213.1           186.6           33.1
``clk_reg``    slow       132.7           122.3           11.2
``clk_reg``    typical    96.2            90.6            5.5
``clk_reg``    fast       77.0            72.9            4.6
============== ========== =============== =============== ===============

Insertion is from the pin to the latest sink and skew is between the
earliest and the latest sink, SRAM clock pins included (``make
clock-check``). The flops alone are within 42.0 ps of each other at the slow
corner. The mean is the average arrival at the flops, as sign-off computes
it for the port budgets. The block's port budgets count from that mean arrival,
so the top must deliver ``clk_core`` to the block's pin earlier than to its
own registers on these interfaces by the mean insertion at each corner. The
timing models include the tree in their arcs, so a top that times with them
sees this directly, provided that its clocks are propagated. With ideal
clocks the timer took the tree's delay off a second time (173 ps too little
margin on ``wgt_ready``). The constraints assume a clock at the pin driven like a BUFx8 and
allow 25 ps of setup and 8 ps of hold uncertainty, which the top's own jitter
and skew must fit.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer of its own domain, and every control flop resets
synchronously, so the clocks must run while a reset is low. Either clock may
stop while no reset is low, and the other domain then waits for it.
``rst_core_n``, which both clocks sample, must stay low for at least two
periods of the slower clock (8 ns). ``rst_reg_n`` must stay low for at least 4
``clk_reg`` cycles (16 ns), because the front end can still acknowledge an
access that the core has already performed until 4 ``clk_reg`` cycles after
the fall. The bench also ran core reset pulses of 1 to 16 core cycles without
a fault (test ``reset_core``).

================ ==============================================================
Reset            Effect
================ ==============================================================
``rst_core_n``   Resets the core, the register file and the weight port. The
                 register front end sees it first and holds ``reg_ack`` low
                 with a request pending. The core's internal reset starts 32
                 core cycles after the synchronized input falls (35 after the
                 pin) and ends at a fixed edge after it rises
                 (:doc:`specification`, section Clocks, resets and modes).
                 Updates that have not sent their last beat are dropped, and
                 an access caught by the reset is performed after it.
``rst_reg_n``    Resets the register front end only. ``reg_ack`` is low and
                 requests are ignored from 4 ``clk_reg`` cycles after the pin
                 falls until at least 4 after it rises. The register file
                 keeps its contents, and an access caught by the reset is
                 abandoned.
================ ==============================================================

Port timing
-----------

The budgets give the part of each cycle that lies outside the block. The
block's constraints apply them at the mean clock arrival of its registers.

=================================== ============ ============ ================
Ports                               Clock        Budget       Block side
=================================== ============ ============ ================
``smp_*`` in                        ``clk_core`` 375 ps       458 ps
``wgt_ready`` in                    ``clk_core`` 330 ps       503 ps
``wgt_valid``, ``wgt_last``,        ``clk_core`` 330 ps       503 ps
``wgt_data`` out
``reg_req``, ``reg_write``,         ``clk_reg``  2.0 ns       2.0 ns
``reg_addr``, ``reg_wdata`` in
``reg_ack``, ``reg_rdata`` out      ``clk_reg``  2.0 ns       2.0 ns
=================================== ============ ============ ================

Every port has a register next to its pin, except ``wgt_ready``, which is the
load enable of the weight output registers. Sign-off meets all of them at the
slow and fast corners in both modes. ``make handoff`` checks the timing
models' setup, hold and clock-to-output figures at the ports against these
budgets, counted from the mean clock arrival as the constraints count them.
The margins that the models leave:

=================================== ============ ============ ============ ============
Ports                               Setup, slow  Hold, slow   Setup, fast  Hold, fast
=================================== ============ ============ ============ ============
``smp_*`` in                        181.4 ps     28.7 ps      298.7 ps     6.9 ps
``wgt_ready`` in                    155.7 ps     66.1 ps      310.5 ps     20.4 ps
``wgt_*`` out                       236.9 ps     95.7 ps      363.3 ps     38.4 ps
register requests in                1,828.0 ps   39.2 ps      1,902.6 ps   12.7 ps
register replies out                1,696.3 ps   140.3 ps     1,849.0 ps   65.8 ps
=================================== ============ ============ ============ ============

For outputs the setup column is the margin of the clock-to-output time and
the hold column that of its earliest change. The hold margins assume that the
top changes an input no earlier than the mean clock arrival at the block's
registers. The samples have the least, 6.9 ps at the fast corner, so the
front end's launch must not move earlier than that. Counted from the clock
pin instead of the mean arrival, the slow clock-to-output of ``wgt_data``
(509.4 ps) would exceed the 478 ps that the budget and the setup
uncertainty leave, which is why the top must deliver the clock early by the
block's insertion, as above.

Launch clock of ``wgt_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wgt_ready`` is the load enable of the weight output registers, so it
reaches the whole port without a register of its own. Its minimum input
delay is 0 at the mean clock arrival, and the layout pads the path from the
pin with hold buffers until it holds against the latest of those registers.
The block therefore assumes that the equalizer launches ``wgt_ready`` from
``clk_core`` arriving at its register no earlier than the block's mean
register arrival, with a clock-to-output and route of 0 or more. Counted from
the block's ``clk_core`` pin, ``wgt_ready`` must then stay stable for:

=============== ============= ============= ============ =====================
Release         Hold after    Hold after    Margin,      Run
                the pin, SS   the pin, FF   SS / FF
=============== ============= ============= ============ =====================
1.0             194.2 ps      138.3 ps      66.1 / 20.4  release-2.0-2, e9cc1fc
1.1             191.2 ps      136.9 ps      69.4 / 21.7  release-2.0-2, e9cc1fc
2.0 (769 ps)    176.9 ps      126.1 ps      88.7 / 36.9  release-2.0-2, e9cc1fc
2.1 (769 ps)    168.7 ps      122.2 ps      74.3 / 28.1  release-2.1, 118e40d
=============== ============= ============= ============ =====================

The margin is what remains when the equalizer launches at the block's
earliest register arrival with no delay. A top that launches ``wgt_ready``
earlier than that, for example from a register near the spine with a short
tree, must add the difference on its own side. The hold buffers cost setup
on the same input: in the grade's first sign-off (g1300-signoff-1, commit
1868357) four of them, about 136 ps, made ``wgt_ready`` its worst setup
path at +12.9 ps, while the layout of release-2.0 has one hold buffer and an
input buffer on it.

The package was also read into a session of its own with a one-module top,
the kit's technology LEF, the block's LEF and one corner's model, at the slow
and at the fast corner (``top_read_*.rpt``). Every pin had access points on
its layer and lay on a track and on the block edge, and the ports timed
against the budgets within 2.5 ps of these figures.

Register programming
--------------------

The register port is a four-phase request and acknowledge on ``clk_reg``
(:doc:`interface`, section Register port). An update is set up by writing
the pilot seeds ``SEED`` 0 to 3 (0x004 to 0x007), the diagonal load
``DIAG_LOAD`` (0x008) and the decision delay ``DELAY`` (0x009). The block
copies them into the shadow registers of a buffer set when that set is
claimed by the first sample of a preamble, so a write acknowledged before
that sample applies to its update and later writes to the next preamble.
``SHADOW_SEED``, ``SHADOW_LOAD`` and ``SHADOW_DELAY`` show what each set
took. ``UPDATES`` counts updates whose last beat was accepted, ``SCALE``
gives the exponents of the weights on the port, ``UPDATE_CYCLES`` the cycles
of the last completed update, and ``STATUS`` the sticky dropped, short and
long preamble flags (write 1 to clear).

From release 1.1, STATUS bit 3 tells that an update whose pivots or weights
clipped has reached the port since the bit was last cleared. The software
then writes 8 to STATUS to clear the bit, reads HEALTH (0x024) for the
counts of the update on the port, and raises ``DIAG_LOAD`` if they are not
zero (the new load applies to the next preamble claimed after the write's
acknowledge). In this order an update that reaches the port after the clear
sets the bit again.

The taps of the last update can be read back for antenna alignment:

#. Read ``SINCE_RESET`` (0x027), then ``TAP_SEQ`` (0x022) until its count (15:0)
   is even and not 0. Bits 18:16 give the decision delay of the taps in the
   bank.
#. For each tap x = 32t + 8s + l (transmitter t, stream s, lag l), read
   ``TAP_I`` (0x100 + 2x) and then ``TAP_Q`` (0x101 + 2x). Reading ``TAP_I``
   latches the same word's Q, so the pair is from one update.
#. Read ``TAP_SEQ`` and then ``SINCE_RESET`` again. The set is from one
   update when ``TAP_SEQ`` equals its first value and ``SINCE_RESET`` is
   one more than its first value (or 0xFFFF again). Otherwise an update
   wrote taps or a reset of either domain came meanwhile, and the read is
   repeated.

Throughput
----------

An update runs from the cycle after the 256th valid sample of a preamble to
the cycle in which its last weight beat is accepted. The specification
bounds it at 3,000 + 84,000 / ``LANES`` core cycles, 17,000 at six lanes. The
bench measured 16,046 cycles at six lanes with ``wgt_ready`` held high (test
``workload``, ``bench_update_cycles`` in ``runs/signoff.csv``). Preambles
must therefore be at least 17,000 core cycles (14.2 us at 1.2 GHz) apart,
start to start, or later preambles wait in the second buffer set and are
eventually dropped. A top that holds ``wgt_ready`` low lengthens the update
by at most the cycles it withholds.

Scan
----

The block has 16 scan chains, stitched by location after placement. Chains
0 to 14 hold the 18,006 ``clk_core`` flops (1,200 or 1,201 each) and chain 15
the 121 ``clk_reg`` flops. The scan flop has an inverted output only, so each
chain inverts at every stage. While ``scan_en`` is high every flop takes its
scan input and every clock gate is open. Shifting runs at 100 MHz on both
clocks. The shift mode's constraints time ``scan_en``, ``scan_in`` and
``scan_out`` as tester ports with 3 ns of external delay against each chain's
clock. The chains are tested by simulation of the final netlist
(``make scan-check``).

Power
-----

The workload draws 128.7 mW at the typical corner, 3.3 W/mm2 of die, with
each SRAM taken at 1.5 mW. The block is fed from package bumps on its own M9,
each rail at a 50 um pitch, the first VDD site 12.5 um from the die's lower
left corner and the VSS sites half a pitch over in both directions
(``doc/floorplan.rst``, section Power grid). Static IR drop is 0.93% on VDD
and 1.45% on VSS against a limit of 3%. No other grid lies between the bumps
and the block, so the whole 3% is the block's. A top that puts its own grid
between the bumps and the block must keep that true or share the limit out
between the levels, since their drops add.

Estimates and what was not run
------------------------------

* The SRAMs have a typical view only. Paths into and out of them are timed at
  every corner with that view and 10% of derate, and their power is a fixed
  1.5 mW each. These figures are estimates.
* The parasitics are extracted once, with the kit's single extraction rule
  set, and used at every corner.
* The kit has no LVS deck. Layout versus schematic traces the GDS's metal and
  vias to the cells' pins, and the SRAMs are compared as abstracts.
* The kit has no antenna rules, so none are checked.
* No flat timing of a top with this block has been run, because no top
  exists yet. ``make handoff`` reads the package into a session with a
  one-module top instead.
