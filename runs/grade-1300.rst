Trial layouts of the 1.3 GHz grade (g1300-trial-1 to g1300-trial-5)
===================================================================

Five layouts of the grade, from synthesis at 769 ps through detailed
routing, chose its clock tree and its use of SLVT (:doc:`../doc/grade_1300`).
Each ran ``make grade1300-route`` at six threads from the work tree on top of
commit 67ecdd6, with the grade's settings as they then stood. The settings
of g1300-trial-4 are those of commit c2aa042, with the SLVT fillers of
commit 1868357 added for the stages after routing; g1300-trial-5 ran
``make grade1300-final`` with the settings of commit 8030097. Slack is the flow's own,
at the slow corner for setup and the fast corner for hold, with 5% derates,
25 ps setup and 8 ps hold uncertainty, on estimated wires up to global
routing and on the flow's extraction after detailed routing.

Synthesis at 769 ps (``make grade1300-synth``, 20 s) gave 89,424 cells
against 86,222 for the same RTL at 833 ps, and estimated the clock met within
its margin. Its one miss, the weight output port at -9.4 ps, is an estimate
that adds the tree's latency to the launch clock and not to the port's
reference. Placement (g1300-trial-1) read -18.6 ps of setup slack with ideal
clocks.

======================= ============== ============== ============== ==============
Figure                  trial-1        trial-2        trial-3        trial-4
======================= ============== ============== ============== ==============
Lane branches           none           copies allowed copies barred  copies barred
SLVT flops allowed      by a fault     by a fault     by a fault     no
Tree latency (tree)     333.3-363.6 ps 344.5-378.0 ps 341.1-373.3 ps 332.5-368.3 ps
Setup after the tree    +24.9 ps       stopped        +26.2 ps       +24.6 ps
Hold buffers, tree      4,909          n/a            4,979          4,974
Setup, global route     +20.2 ps       n/a            +15.7 ps       +14.2 ps
Overflow, global route  0              n/a            0              0
Setup, detailed route   +24.3 ps       n/a            +18.2 ps       +16.7 ps
Hold, detailed route    +8.8 ps        n/a            +9.6 ps        +9.1 ps
Hold buffers, route     1,596          n/a            1,568          1,561
Router violations       0              n/a            0              0
SLVT share (vt-check)   10.23%         n/a            11.89%         4.87%
Cell area               23,249 um2     n/a            23,263 um2     23,176 um2
======================= ============== ============== ============== ==============

g1300-trial-1 ran the flow of release 1.0 with SLVT cells free for setup
repair. It met 769 ps with room, but its worst path (lane 4, ``b_1[1]`` to
``low_2[0][21]``) still lost 46.6 ps to a launch clock at 329.6 ps late and a
capture clock at 283.0 ps early, of which 27.8 ps came back as reconvergence
credit. Its launch flop was an SLVT ``SDFHx4``.

g1300-trial-2 hung each lane's clock gates and ungated registers on one
buffer before the tree. The tree builder copied each of those buffers and
hung the copies on other branches: the clock-tree stage's own check stopped
the run with lanes 0 to 2 sharing only the root and the first-level buffer,
and the tree's latency rose by 11 to 14 ps. With copies barred
(g1300-trial-3) every lane shared its tree down to its own buffer (four or
five tree cells), setup after the tree gained 1.3 ps over g1300-trial-1, and
the clock check on the routed layout read 353.6 ps of insertion and 46.7 ps
of skew with the SRAM clock pins (39.3 ps among the flops) at the slow
corner.

The worst path of g1300-trial-3 also began at an SLVT flop, which the bar was
meant to prevent. The bar listed only the SLVT cells that setup repair may
use and left the rest free, so slew repair after placement had already made
579 flops SLVT, and 628 by the end. The bar now covers every SLVT cell in
every step, and setup repair frees the combinational ones alone
(g1300-trial-4). The SLVT share fell from 11.89% to 4.87%, and setup after
routing from +18.2 to +16.7 ps, which the timing repair after routing and
sign-off's own extraction take further. g1300-trial-4's tree and SLVT use
are the grade's.

g1300-trial-5 followed a check of the cells that drive nothing. Synthesis
leaves nine clock gates whose registers it removed (release 1.0 carries the
same nine), and the grade's floorplan stage now drops them before placement.
With the same tree and SLVT rules, setup after detailed routing came out at
+21.8 ps and hold at +9.6 ps (FF), and at +21.8 and +10.1 ps after the timing
ECO and fill, with no router violation and no cell left without a load.

The clock check on the routed layout of g1300-trial-4 (``make
grade1300-route-clock-check``, as continuous integration runs it) read 346.7
ps of insertion and 48.3 ps of skew with the SRAM clock pins (43.2 ps among
the flops) at the slow corner. On the tree stage's estimated wires the same
check had read 386.7 ps (455.3 ps before clock wires were priced on M5 as the
tree stage prices them), so it judges the routed layout.

Not run on the trials: the clock check on the routed layouts of trial-1 and
trial-5, the shift mode, sign-off. The figures of the grade's sign-off are in
the record of its run.
