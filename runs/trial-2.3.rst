Trial of release 2.3's change with spare cells
==============================================

Run trial-2.3 made release 2.3's change, STATUS bit 4 "weights stalled"
(:doc:`../doc/grade_1300sp`, section The trial of release 2.3's change), on
a scratch copy of release 2.2's final database with spare cells alone, at
commit 12a3eca: ``make grade1300sp-trial``, then ``make
grade1300sp-trial-checks``, ``make grade1300sp-trial-grid`` and ``make
grade1300sp-trial-signoff``. The start is release 2.2's layout as run
sp-signoff-5 signed it off (``runs/grade-1300sp.rst``). Nothing of the
trial is released. Its scripts (``flow/trial23.tcl``,
``grade1300sp/trial/``) start the 2.3 job.

The change
----------

The script finds each net that the change taps at the output pin of the
cell of synthesis that drives it, and the core reset at the net of its
tree of the needed sense nearest each gate (the tree is traced from the
reset register, since a layout need not keep a given inverter of
synthesis). It takes spare cells from the groups nearest the weight
output's pin registers and the read data register, rewires their pins from
their tie nets to the change's nets, clears their ``dont_touch``, and
routes the changed nets again with every cell in place. A register of the
change loads in every cycle and needs a register's clock, so the
first-beat register's spare flop moved its clock pin from the leaf of clock
gates that it waited on to the nearest leaf of ``clk_core`` that clocks
registers and no clock gate; the flag's was on such a leaf already. No
cell was added, removed, moved or resized.

======================== ====================== ==================================
Spare                    Cell                   Holds
======================== ====================== ==================================
``spare_78_1_sdfhx1``    SDFHx1                 first-beat register (port_first)
``spare_78_2_invx1``     INVx1                  ``out_free`` from its inverse
``spare_78_9_oai21x1``   OAI21x1                first-beat load or hold
``spare_78_18_and2x2``   AND2x2                 first-beat reset
``spare_78_14_nor2x1``   NOR2x1                 stall term
``spare_62_1_sdfhx1``    SDFHx1                 the flag, STATUS bit 4
``spare_78_15_nor2x1``   NOR2x1                 flag hold unless cleared
``spare_78_8_oa21x2``    OA21x2                 flag set, hold and reset
``spare_78_4_bufx2``     BUFx2                  flag toward the read path
``spare_26_14_nor2x1``   NOR2x1                 clear, a STATUS write with bit 4
``spare_26_4_bufx2``     BUFx2                  clear toward the flag
``spare_26_12_nand2x1``  NAND2x1                read enable
``spare_26_17_nor3x1``   NOR3x1                 flag on a STATUS read
``spare_26_20_or2x2``    OR2x2                  into ``cross_rdata[4]``
======================== ====================== ==================================

Fourteen spares from three groups: groups 78 and 62 beside the weight
output (group 62 for its flop, group 78 having none), group 26 beside the
register file. ``build/g1300sp/trial/distances.rpt`` gives, pin by pin, the
distance to the driver or from an output to its farthest load. Within the
groups and to the taps of synthesis they are 0.4 to 34.2 um. Four
connections are longer: the reset's inverse to group 78 (57 and 59 um from
its buffer), the buffered clear to the flag (115 um) and the buffered flag
to the read path (118 um).

Four faults of earlier attempts on earlier layouts of release 2.2 were
mended in the script: the flag's own output drove the read path unbuffered
and its slew at the NOR3 was 0.3229 ns against 0.32 at SS; a flop moved to
the nearest leaf net of any kind took a leaf above the clock gates whose
clock arrived 100 ps early, so the flag missed setup by 55 ps; the inverter
of synthesis that the script took the reset from was gone from a later
layout; and a flop left on a leaf that clocks registers and clock gates
arrived 60 ps before the port registers' mean and failed the sign-off's
port skew (0.0599 ns against 0.0385 at SS). The flag and the clear now have
buffers, a moved flop takes a leaf that clocks registers and no gate, and
the reset is found from its register.

What changed
------------

30 nets were rerouted: 12 new nets of the change, the ties of groups 26,
62 and 78, the two scan chain nets on the flops' outputs (which gained
loads), the leaf clock nets that the first-beat register left and joined,
and the nine nets of synthesis and repair that the change taps or splits,
two nets of the core reset's tree among them. Their wires span M2
to M7 with new V1 vias at the rewired pins. M8, M9, the special nets and
every cell are as in release 2.2. The router reported no violation.

=============================== ==============================================
Check                           Result
=============================== ==============================================
``frozen``, trial sign-off      PASS, 5 of 5: base layers, pins, outline, M8,
                                M9
Special nets against 2.2's      101,435 wires and vias unchanged; a copy with
                                one M5 strap moved by 36 units refused
Equivalence with 2.3's RTL      EQUIVALENT, the two spare flops named after
                                the registers in a copy of the netlist
Scan shift                      PASS, 16 chains, 18,439 flops, 121 to 1,226
Router                          0 DRC violations, 0 antenna violations
``slack``, ``electrical``,      PASS (36, 19, 11, 3 and 16 items); the run's
``corners``, ``parasitics``,    verdict is SIGNOFF PARTIAL, as it runs these
``clocks``                      checks and ``frozen`` alone
=============================== ==============================================

On a layout of release 2.2 before its last clock change, the trial's
sign-off failed ``clocks`` on the first-beat register's port skew (see
above), which the script now mends.

The first trial sign-off listed M1 among the frozen layers and failed it
with 26 changes, every one a new ``VIA12`` at a rewired pin: the check
counts a V1 via with M1. The configuration freezes M8 and M9, and the
special nets' comparison holds the rails (:doc:`../doc/grade_1300sp`,
section What a metal-only change may use).

Timing of the change
--------------------

=========================================== ============ ============
Path                                        SS (setup)   FF (hold)
=========================================== ============ ============
into the first-beat register                +121.9 ps    +26.5 ps
into the flag                               +63.7 ps     +45.8 ps
into ``cross_rdata[4]``                     +24.0 ps     +69.4 ps
worst path from ``wgt_ready``, after        +21.9 ps     +23.4 ps
worst path from ``wgt_ready``, before       +39.9 ps     +23.3 ps
whole block, after                          +18.6 ps     +3.2 ps
whole block, before                         +18.6 ps     +10.1 ps
=========================================== ============ ============

The read path into ``cross_rdata[4]`` carries the flag 118 um through its
buffer and is the change's tightest. ``wgt_ready``'s worst path ends at a
clock gate of the weight output, within the constraints' own input budget,
and loses 18 ps to the load that the change puts on the net of
``wgt_valid & ~wgt_ready``. The block's worst hold at FF became the scan
chain's link into the first-beat register (from
``u_wgt_out.wgt_data[14]``), +3.2 ps: that register's clock now arrives
later than the leaf of gates that it left. The timing repair of an ECO
round was not run on the trial.

Not run: the bench and the gate-level simulation on the changed netlist
(the locked bench's STATUS comparison would see bit 4, see the RTL test
``tests/trial23``), power and IR drop, DRC and LVS of a GDS of the trial.
