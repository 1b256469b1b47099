Release 2.4 ECO
===============

Release 2.4 adds SINCE_RESET (0x027) to the register front end of release
2.3, so that the tap and HEALTH/SCALE checks see a reset of either domain
between their reads (:doc:`interface`, sections Registers and Where
requests meet). Release 2.3's RESETS is cleared by a reset of the register
port, and the core reset clears TAP_SEQ and UPDATES, so a reset of each
domain between the reads brings all three back to the values read before,
while the SRAM banks keep the data of the update before. A register that
counts its own reads does not repeat across a reset, because the reset
brings it back to 0 and only the checking software reads it.

The change is made as an ECO on the final layout of release 2.3, with the
ECO stage of release 1.1 (:doc:`eco`, section ECO stage). Release 2.3's RTL,
constraints and flow are unchanged, so ``make grade1300sp-layout`` still
builds release 2.3's layout byte for byte. Every cell of that layout keeps
its place, size and connections, so its clock tree, timing and power are
those of the signed-off layout. A layout run from synthesis would have
drawn a new netlist and tree, and the standard cells' power on the workload
moved by up to 0.45 mW between such runs against the goal's 0.044 mW of
room.

Files
-----

====================================== =======================================
File                                   Contents
====================================== =======================================
``eco24/rtl.patch``                    the RTL change, on release 2.3's tree
``eco24/changed_registers.txt``        the registers of release 2.3 whose
                                       next state changes
``eco24/design.json``                  the design description of the
                                       patched RTL
``flow/eco24.mk``                      the patched tree, its synthesis, the
                                       ECO stage, the checks and the package
``signoff/anglesite_chest_eco24.toml`` the sign-off configuration of
                                       release 2.4
====================================== =======================================

``make eco24-src`` copies release 2.3's tree into ``build/eco24/src/tree``
and applies the patch. ``make eco24-synth`` synthesizes it with release
2.3's script, settings and activity, and ``make eco24-layout`` runs the ECO
stage on release 2.3's final database and writes ``build/eco24/final``.

RTL change
----------

``since_reset`` is a 16-bit register of ``chest_reg_if``. It is cleared by
the front end's own reset and in the cycle in which the front end starts to
hold ``reg_ack`` low for a core reset, the same cycle in which RESETS
counts it. It adds one when a read of 0x027 is acknowledged, unless it holds
0xFFFF, and the read data is its value before the read. The read
multiplexer of ``reg_rdata`` ORs it in for address 0x027, as it does RESETS
for 0x026. Nothing in the core domain changes, and no signal crosses
between the clocks that did not before.

Bits 0 to 15 of ``u_reg_if.reg_rdata`` are the registers of release 2.3
whose next state changes. The 16 bits of ``since_reset`` are new, behind a
new clock gate on the ``clk_reg`` root.

ECO stage
---------

The stage is that of release 1.1 with release 2.3's settings, corners and
threshold voltages. Three things differ. The fill that it adds is named
``eco24_FILLER_``, the cells are ``eco24_``, and the cells of release 2.3
that drive nothing after the change (the old cones of the 16 read data
bits) are written to ``kept_cells.txt``. The check of cells that drive
nothing leaves those and the spare cells out, and fails on any other, on a
kept cell that is missing, and on a copy of the list without its first
name (``make eco24-unloaded``).

Estimate
--------

From the cones of the patched netlist (``cones.rpt``): 141 cone cells, 16
new flops and one clock gate, 158 cells, with 52 cut points, all of them
register outputs. That makes about 245 new and rewired nets: one new net a
new cell, and about 87 nets of release 2.3, which are the cut points, the 16
data nets of the changed registers, the chain nets ahead of the 16 new scan
flops and the clock and ``scan_en`` nets that gain a load. The sign-off
configuration bounds the cells added at a third more for repair buffers
(210), none removed, moved or resized, and the nets routed again at twice
the estimate for the neighbours that the router may move (500).

Sign-off
--------

``signoff/anglesite_chest_eco24.toml`` is release 2.3's configuration with
the patched design description, the ECO's outputs, a ``[frozen]`` table
against release 2.3's final DEF that keeps the pins, the pin order, the
outline and the placement, and the bounds above. ``equiv`` compares the ECO
netlist with the resynthesized patched RTL. ``make eco24-signoff`` runs it,
then the own checks on the ECO layout, the checks of cells that drive
nothing, the directed tests of the register file (:doc:`verification`,
section Release 2.4, SINCE_RESET), the four-state probe on the patched tree
and the hand-off package with its bad inputs.
