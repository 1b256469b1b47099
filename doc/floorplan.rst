Floorplan, clocking and power
=============================

The data flows from west to east. Samples enter on the west edge into the
pilot buffers along the south edge, the engine in the centre reads the
covariance banks along the north edge, and the weights leave on the east edge
beside the taps and substitution banks. The layout scripts in ``flow/`` find
every macro and port by query (master name and instance path), and their
settings are in ``flow/settings.tcl``.

Outline
-------

The outline was fixed at RTL freeze and is held as numbers in
``flow/settings.tcl``: a die of 225.72 x 173.61 um and, with a margin of
2.16 um on each side, a core of 221.40 x 169.29 um (627 rows of 0.27 um and
4,100 sites of 0.054 um). The floorplan stage builds exactly this outline,
fails if it is not whole rows and sites, and reports in ``floorplan.rpt`` the
utilization that the current netlist gives in it. The floorplan check in CI
holds the die to these numbers and the utilization of the placed design to
56 +- 2%.

The outline was derived from the trial netlist at six lanes. The core was
sized so that the standard cells of the scan netlist (every flop counted at
its scan flop's size) and the 18 macros fill 56% of it, and the die was made
1.3 times as wide as high. With the core height h, the margin m and the
aspect 1.3, the die condition 1.3 (h + 2m) = w + 2m gives the core width w,
and w h = area / 0.56 gives

    h = (sqrt(s^2 + 4 * 1.3 * A) - s) / (2 * 1.3),   s = 2m (1.3 - 1)

rounded to whole rows and whole sites.

================= =================== =====================================
Quantity          At RTL freeze       Source
================= =================== =====================================
Cell area         14,236.7 um2        scan netlist, ``floorplan.rpt``
Macro area        6,761.6 um2         8 x 351.1 + 9 x 361.2 + 702.2 um2
Core              221.4 x 169.3 um    627 rows of 4,100 sites
Die               225.7 x 173.6 um    aspect 1.300
Utilization       56.0%               at the floorplan
================= =================== =====================================

The fan-out limit added 836 buffers to the netlist afterwards (84,211 cells),
which fill 56.08% of the same core.

Macros
------

Every signal pin of the kit's macros lies on M4 along the left edge in R0, the
long edge. The macros are placed in mirrored pairs, so that the two pin edges
of a pair face each other across a channel.

=============== ====================== ===========================================
Group           Place                  Orientation and channel
=============== ====================== ===========================================
Pilot buffers   a row along the south  pairs MY and R0, 12 um channel opening
                edge, starting 20 um   north toward the capture, snapshot and
                east of the corner     correlator
Covariance      a row along the north  pairs R180 and MX, 14 um channel opening
banks           edge, centred          south toward the crossbar
Taps and        stacked on the east    R0, pins facing west into the core
substitution    edge
=============== ====================== ===========================================

The gap at the south-west corner leaves the ``clk_core`` trunk a path into the
core. Each macro keeps a 2 um halo free of cells, and the rows beside the
macros still reach a tap cell within 25 um.

Pins
----

=============================== ============ =================================
Ports                           Edge         Place
=============================== ============ =================================
``clk_core``, ``rst_core_n``    south        at the south-west corner
``smp_*``                       west         just north of the pilot row
``wgt_*``                       east         between the east stack and the
                                             covariance row
``reg_*``, ``clk_reg``,         south        east half
``rst_reg_n``, ``scan_*``
=============================== ============ =================================

Each interface is one group of pins in the order of its port list, buses LSB
first, running south to north on the west and east edges and west to east on
the south edge. The pin order table of :doc:`integration` is generated from
the final DEF.

Signals route on M2 to M7, and M1 carries cell pins and rails. M8 and M9 carry
only the supply mesh.

Power grid
----------

Rails run on M1 and M2 at the row pitch. Straps on M5 (5.4 um pitch), M6 (5.4
um) and M7 (10.8 um) reach the rails, and a mesh on M8 (2.0 um straps at a
6.0 um pitch) and M9 (1.6 um straps, nine of each rail to a bump pitch, so
that three lie under every bump's pad) carries the current. Every SRAM has M5
straps of its own across it at a 2.16 um pitch, joined to its M4 supply pins
and to the M6 straps. The vias above M6 are given an explicit cut pitch, since
the default arrays break the cut spacing rules there.

The block is fed from package bumps on its own M9, each rail at a 50 um
pitch, the first VDD site 12.5 um from the die's lower left corner and the
VSS sites half a pitch over in both directions. ``scripts/bump_sites.py``
computes the sites from the die, gives them to sign-off as supply sources (the
points of the rail's straps under a 16 um pad, which is an assumed pad size,
not a package figure) and fails where a site misses a strap of its rail. No
other level's grid lies between the bumps and the block, so the whole 3%
static drop limit is the block's.

Clocking
--------

``clk_core`` enters at the south-west corner, where the modem's clock spine
ends. The tree runs a trunk to the centre and balances the flops, the clock
gates and the 18 macro clock pins, within 380 ps of insertion delay and 60 ps
of skew at every corner. Each SRAM's clock pin is taken off the tree before it
is built and then driven by a buffer of its own from the net above the
nearest leaf buffer, so that the macros are clocked with the registers around
them. ``clk_reg`` enters on the south edge and clocks only
the register front end (121 flops).

The 1.3 GHz grade (:doc:`grade_1300`) keeps this floorplan, its macro
places and its pins, since no SRAM path fails at 769 ps. Its tree differs in
one step: before the tree is built, each lane's clock gates and ungated
registers hang on a buffer of their own at their centre, so that the
lane's paths share the tree down to that buffer and the derates act only
below it. The grade's netlist fills 58.4% of the same core, against 56% for
the netlist of release 1.0, since synthesis at 769 ps gives about 4% more
cells.

Scan
----

The flops are swapped for scan flops after the floorplan and stitched by
location after global placement into 16 chains. Chains 0 to 14 hold the
``clk_core`` flops, balanced to within one flop, and chain 15 holds the
``clk_reg`` flops. The kit's scan flop has only an inverted output, so each
chain inverts at every stage. No chain ends on the first stage of a
synchronizer.

In the ``shift`` mode ``scan_en`` is timed as a tester input on both clocks,
with 3 ns of input delay as the scan inputs have, so its buffer tree to the
scan flops' SE pins and the clock gates' test enables is checked for setup and
hold. A launch on one clock and a capture on the other is excluded for
``scan_en`` alone, because the tester moves it with each clock. The
``func`` mode holds it low by case analysis. The layout steps that repair
timing free it and give it the same hold constraint, so that its ends get
hold buffers.

Fan-out
-------

Every net drives at most 32 pins (``set_max_fanout`` in both modes'
constraints), which synthesis and every repair step of the flow read and
sign-off checks. Without a limit, wide nets (the crossbar's selects in
synthesis, and ``scan_en`` to about 18,100 flops and every clock gate once the
scan flops are in) are bounded only by slew and capacitance, and sign-off's
fan-out check has nothing to hold. 32 keeps a word-wide select on one driver,
while wider nets get buffer trees whose delay is timed on their wires. The limit cost 836 buffers in synthesis (84,211 cells against
83,375), and the estimated slack at synthesis went from 0 to +9 ps.
