Spare cells for metal-only changes
==================================

Release 2.2 is release 2.1 with spare cells designed into its placement, so
that a late functional fix can be made in the metal layers alone. Its RTL is
release 2.1's (``grade1300lp/rtl.patch`` on release 1.1's patched sources,
with no new RTL), its function is release 2.1's bit for bit, at the same
769 ps core period, in release 1.0's outline with all 363 pins where release
1.0 has them. The flow is release 2.1's with one more stage, ``spare``,
between routing and fill, in its own build folder (``build/g1300sp``),
with ``flow/settings_1300sp.tcl`` over release 2.1's settings. Through
routing the layout is release 2.1's byte for byte. Release 2.2 was not
released. Release 2.3 carries its spare cells and flow on a layout of its
own, with the RTL of the three mends of release 2.1 (:doc:`interface`,
RESETS and STATUS bit 8; :doc:`grade_1300lp`, section M7). There repair
takes no SDFHx4 flop, and the clock tree and setup repair differ (section
Results). Release 2.2's layout and the trial below are
rebuilt at commit 094326f (``make grade1300sp-layout`` and
``make grade1300sp-trial``); from commit fdbbd34 on the make targets
``grade1300sp-*`` build release 2.3. Release 2.4 is an ECO on release
2.3's final layout, which uses none of its spare cells and keeps them all
(:doc:`eco24`).

The configuration ``signoff/anglesite_chest_1300sp.toml`` holds release
2.1's goals, ``power_mw`` at most 125.7 mW and the update at most 16,046
cycles, and holds the standard cells (``power_mw - macro_power_mw``), spares
included, to at most 33.54 mW, release 2.1's 33.21 mW plus 1%.

A trial change (section The trial change) is made with spare cells alone
on a scratch copy of release 2.2's routed database.

The spare group
---------------

A group holds the cells that the changes this block is likely to need are
made of, and a tie cell of each kind to hold their inputs:

================================ ============================================
Change                           Cells it takes
================================ ============================================
A register bit with its read     A flop, an OA21 or NOR2 with the reset, an
path, clear and reset            OR2 into the read data register's input, a
                                 NAND2 or NOR2 for the clear
An enable on a register          An AO22 (hold or load), or an AND2 and an
                                 OR2
A small compare                  XOR2 or XNOR2 per bit, a NOR3 or NAND3
A counter fix                    XOR2, AND2 and flops
The trial change                 Two flops from two groups, and-or and
                                 or-and cells, NAND2, NOR2, AND2 and INV
                                 (section The trial change)
================================ ============================================

=========== ===== ================================================
Cell        Count Use
=========== ===== ================================================
SDFHx1      1     the flop of the register file, with its scan
                  pins, in every second group
INVx1       2     inversions, the core reset's inverse
BUFx2       2     a buffer on a longer connection
NAND2x1     2     decodes and clears
NOR2x1      2     decodes, a register's reset in its data path
NAND3x1     1     three-input decodes
NOR3x1      1     three-input decodes, zero tests
AND2x2      2     enables
OR2x2       1     set terms, a term into a register's input
AO21x1      2     set and hold of a sticky bit
AOI21x1     1     the same, inverted
OA21x2      1     hold, set and reset of a sticky bit
OAI21x1     1     the same, inverted
AO22x1      1     two-way select
AOI22x1     1     the same, inverted
XOR2x2      1     compares, counter bits
XNOR2x2     1     compares
TIEHIx1     1     holds the inputs of the AND type cells high
TIELOx1     1     holds the other inputs and the flop's data low
=========== ===== ================================================

All are of the R threshold voltage, 25 cells with the flop, 2.73 um² a
group, 24 cells and 2.36 um² without it. No cell is of the xp or x1p
sizes, which the flow keeps from synthesis and repair for their pin
access, so every spare is of a size that the router has reached in this
design. A spare flop costs about 2.8 uW of clock power (section Ties and
clocking), so only every second group has one, and a change that needs
more flops takes them from neighbouring groups, a flop being at most one
group spacing further than a group (section Pitch and size). The group
list is ``spare_group`` in ``flow/settings_1300sp.tcl``.

The kit's flops have no reset pin, and the register file resets its
registers in their data path, so a spare flop that holds a register with a
reset takes the core reset through a gate in front of its data input (a
NOR2 with the reset, or an OA21 with its inverse from an INV of the same
group), as the trial does for both of its registers.

Pitch and size
--------------

Groups are placed about the points of a checkerboard that starts at the
core's lower left corner: lattice rows 16.2 um apart (60 standard-cell
rows), points 32.4 um apart in a lattice row, every other lattice row
shifted by 16.2 um. On such a lattice every point is within 16.2 um of a
lattice point along the wires (the sum of the horizontal and vertical
distances). Each cell of a group takes the free site nearest to its point
(section Placement), so a group spreads over a few micrometres, and where
the lattice still leaves sites more than 19.5 um from the farthest cell of
a whole group (beside the macros, at the core's edges and where free sites
are few), the stage adds a group about the farthest site, until none is
left. The spare check measures the distance on the final layout from cell
centres (section Checks) against 20 um.

The 20 um is a wire of about 4 fF on M2 and M3 and a few picoseconds with
an X2 driver. A change that needs more cells than one group holds takes
them from the neighbouring groups, 16 to 35 um away, and a spare flop is
within about 36 um of every site.

The measured count, area and distance are in the results (section
Results).

Ties and clocking
-----------------

Each group's TIELO holds the inputs of the inverters, buffers, OR type and
XOR type cells and the flop's data input (24 pins), and its TIEHI holds the
inputs of the NAND, AND and AND-OR type cells (28 pins), within the
constraints' fanout limit of 32. No input is left open, none is on a signal
net, and no tie net leaves its group. The outputs of the combinational
spares are left open.

The flops are connected like the other flops of the core domain:

- Clock pin on the leaf net of the ``clk_core`` tree that no clock gate
  drives and whose buffer is nearest, among the leaves of registers and
  those of clock gates, so each spare flop is a sink of the built tree with
  a short wire from its leaf buffer and a sharp edge (at most 50 ps at the
  slow corner). The spares come after the tree is built (section
  Placement), so the tree builder adds no buffer for them, and their clock
  cost is their clock pins and the wire to them: 0.182 mW for 115 flops and
  0.143 mW more switching on the leaves, about 2.8 uW a flop (run
  sp-check-4, ``runs/grade-1300sp.rst``). A leaf of clock gates clocks
  earlier than a register's leaf, so a change whose register loads in
  every cycle moves the flop's clock pin to the nearest leaf of registers,
  in metal, as the trial's script does when it needs to.
- Data input on the group's TIELO, so that with ``scan_en`` low the flop's
  next state is 0 and the equivalence check decides it.
- Scan input and output: each spare flop goes into the chain of the
  nearest chained flop of ``clk_core``, after it, and takes the scan
  enable net of that flop, so full scan holds after an ECO that uses one.
  The 15 core chains grow by the spares inserted into them (section
  Results).

Two other clockings were tried and not kept (``runs/grade-1300sp.rst``).
With the flops on ``clk_core`` before the tree was built (run
sp-signoff-1), their clock pins took 0.16 mW and the leaves that the tree
builder added for them 0.23 mW. Behind the nearest clock gate of the
core's registers (runs sp-signoff-2 and sp-signoff-3) they took 0.005 mW,
but a spare flop behind a gate holds its own value while the gate is
closed, and the sign-off's equivalence check left the next state of 95 of
them undecided, which fails it. A gate whose enable is tied off was judged
and not taken: the flops behind it are unclocked in the functional mode,
and the path from such a flop's scan output to the next flop of its chain
is then an unconstrained endpoint (seen on a three-cell netlist in the
timing tool), which the sign-off's timing checks count.

The combinational spares and the tie cells are kept from repair and sizing
(``dont_touch``). The flops are left free, since the tree builder does not
connect a clock pin of a ``dont_touch`` cell. Every spare cell is placed
``FIXED`` and named ``spare_GROUP_INDEX_CELL``.

Placement
---------

The spare stage runs after routing and before fill. It puts every spare
cell into free sites of the routed layout, fixed, in the row's
orientation, so that no cell of the design moves for it, connects the
spares, and routes the spares' own nets and the nets of the design that
gain a pin (the leaf clock nets, the scan enable nets and the flop outputs
that the spare flops join, 164 in run sp-signoff-5) again with the router
in incremental mode, every other wire staying as it is. The stage's
``check_placement`` and the router must report no violation. Fill and the
timing repair of the ECO stage follow as for release 2.1.

Three earlier placements were tried and not kept (``runs/grade-1300sp.rst``).
With the groups fixed at their lattice points after global placement and
detailed placement moving the cells there aside, the standard cells drew
33.754 mW with the spare flops behind clock gates (run sp-signoff-2), 0.21
mW over the goal: the spares themselves took 0.005 mW, and the rest was a
different layout from the same netlist, with 58 more clock buffers and more
upsized flops. Spares in the free sites of release 2.1's detailed placement
gave 33.139 mW with the flops behind clock gates (run sp-power-h), which the
equivalence check failed, and in the free sites after the clock tree with
every flop on a leaf, 33.771 mW (run sp-check-4): 0.325 mW for the flops'
clocks and 0.24 mW of a routing and repair different from release 2.1's.

The cost, measured in run sp-signoff-5: 2,916 spare cells in 119 groups,
60 of them with a flop, 303 um², 1.9% of release 2.1's 15,645 um² of
standard cells; timing is touched through the rerouted nets and the spare
flops' load on the leaves and the chains, which the ECO stage repairs;
power by the flops' clocks and the spares' leakage; routing by two short
tie nets a group.

What a metal-only change may use
--------------------------------

The kit's standard cells have their pins on M1 inside the cell, and the
M1 and M2 supply rails run along the row edges. The base layers are all
layers of the cells themselves up to and including M1. A metal-only
change may rewire V1, M2 to M7 and the vias between them, the layers that
signal routing uses. It keeps the cells and their places, the fill cells,
M1, the supply grid (M1 and M2 rails, M5 to M9 straps), M8, M9 and the
pins. A spare cell's pins are reached by V1 from M2 like those of any other
cell.

The trial's sign-off configuration freezes the base layers, the pins and
the outline, and the layers that the change need not touch as a whole, M8
and M9, where no signal is routed. The sign-off's check counts a V1 via
with M1, and a rewired pin takes a new V1 via, so M1 is held by the base
layers (the cells) and by the comparison below, not by the layer list. The
signal wires of M2 to M7 move where the router reroutes, so those layers
are not frozen as a whole either, and the supply grid on M1 to M9 is held
by a comparison of the special nets of the trial's DEF with those of
release 2.2's (``make grade1300sp-trial-grid`` at commit 094326f), seen to fail on a copy
with one M5 strap moved.

The trial change
----------------

The trial change adds STATUS bit 4, sticky, write 1 to clear, "weights stalled".
It is set at a core clock edge at which the weight port offers the first
beat of an update (``wgt_valid`` high on beat 0) while ``wgt_ready`` is
low, cleared by the core reset, and read at address 0x001, bit 4. As for
the other STATUS flags, a new flag wins over a clear in the same cycle. It
tells the software that the equalizer held off a tap refresh.

Its RTL (``grade1300sp/trial/rtl.patch`` on release 2.1's tree) adds two
registers: one in the weight output that says the beat on the port is a
first beat, loaded with the pin registers, and the flag in the register
file, with its clear and its read path. On a scratch copy of release 2.2's
routed database, the trial makes this change with spare cells alone and
routes it with the base layers frozen (``flow/trial23.tcl``, make target
``grade1300sp-trial`` at commit 094326f, record ``runs/trial-2.3.rst``). Its set path starts
at ``wgt_ready`` with the port's input budget spent, so both flops and
their data gates come from the groups nearest the weight output's pin
registers, and the clear and the read path, which start at the register
file's own registers, cross the core instead.

Checks
------

- The routed netlist is proven equal to release 2.1's RTL; the spares
  drive nothing that the RTL has.
- The own check of cells that drive nothing leaves out the spare cells by
  their names and still fails on any other such cell, seen to fail on a
  copy of the layout with one spare renamed.
- The spare check writes the spare-cell map (instance, cell, group,
  location) from the final layout and checks it against the layout, every
  spare input on its group's tie cells, no tie net outside its group, the
  flops' clock, scan and data pins, and the distance from every site to its
  nearest whole group. It is seen to fail on a map with one cell moved by a
  site.
- Scan shift through every chain, spare flops included, four-state reset,
  SLVT share, clock insertion and skew, and pins equal to release 1.0's, as
  for release 2.1.
- The map goes into release 2.2's hand-off package as a view, checked
  against the package's DEF.

Results
-------

Run sp-signoff-5 (commit e8cf41b, ``runs/grade-1300sp.rst``) signed off
release 2.2's layout under the ordinary bars: SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and record not applicable. Against
release 2.1's release run (release-2.1, commit 118e40d):

=============================== ================= =================
Figure                          Release 2.1       Release 2.2
=============================== ================= =================
``power_mw`` (goal 125.7)       73.41             73.57
Standard cells (goal 33.54)     33.21             33.38
Setup slack, SS                 +25.0 ps          +25.0 ps
Hold slack, FF                  +9.4 ps           +8.8 ps
Update cycles (goal 16,046)     16,046            16,046
Spare cells                     none              2,916 in 119 groups
Spare flops                     none              60
Spare area                      none              303 um², 1.9%
Farthest site from a group      none              19.0 um
Scan chains of ``clk_core``     1,217 to 1,218    up to 1,226
=============================== ================= =================

The trial change (run trial-2.3, ``runs/trial-2.3.rst``)
took 14 spares from three groups and rerouted 30 nets with every cell in
place. The frozen check passed on the base layers, pins, outline, M8 and
M9, the special nets were unchanged, the changed netlist was proven equal
to the changed RTL, scan shift passed, and the change's paths kept +24.0
ps of setup at SS (the read path) and +26.5 ps of hold at FF, and the
block's worst hold at FF became +3.2 ps, on the scan link into a moved
flop. No
base-layer change was needed, so the spare plan stands as it is.

Release 2.3 carries the same spare stage on its own layout: 2,818 spare cells
in 115 groups with 58 flops, 293 um² (1.8% of the standard cells), every
site within 19.22 um of a whole group, and the spare check, the map's
refusal of a moved cell and the package's spare-map bad inputs passed (run
r23-signoff-4, commit eb8f43e, ``runs/release-2.3.rst``). Its standard
cells drew 33.496 mW against the goal of 33.54 mW.

Release 2.3's clock tree and setup repair differ from release 2.1's in
three settings of ``flow/settings_1300sp.tcl``. The tree builder picks the
buffer behind each clock gate by its load (``BUFx4`` to ``BUFx24``) and
balances the tree with it, where release 2.1 swaps the builder's
``BUFx24`` for a ``BUFx8`` or ``BUFx12`` after the tree is built (measure
M6). A clock gate whose only load is that buffer is an ``ICGx1``, which has
the ``ICGx4``'s clock pin. Setup is repaired on the global routes alone,
not also behind the tree on the placement's wires. The tree drew 7.39 mW
against 7.99 mW in the layout before (r23-signoff-3), and the standard
cells 33.50 mW against 34.12 mW.
