Trial synthesis and the lane count
==================================

Synthesis at the slow corner (SS Liberty of the LVT and RVT cells and the
three SRAM macros), with clock gating and the register policy that keeps every
register of the RTL, on commit 2cdd776. ``LANES`` was then 6, the planned
value. The same RTL was synthesized at 5 and 7 lanes for comparison
(``make synth LANES=N SYNTH_OUT=build/synth_lN``).

====== ============= ============== =========== ===================
LANES  Cells         Logic cells    Registers   Distance to 84,000
====== ============= ============== =========== ===================
5      74,492        not measured   16,429      9,508
6      83,375        82,859         18,127      1,141
7      93,117        not measured   19,969      9,117
====== ============= ============== =========== ===================

Cells are the synthesis report's count (FLOW-040). Logic cells are sign-off's
``logic_cells`` (buffers and ties aside), from
``signoff run signoff/anglesite_chest.toml --only size``::

    PASS  size         2 of 2 items passed, 50 s
            pass cells: 82859 cells (at most 2.52e+05), buffers and ties aside; 168000 planned
    figures: synth_cells=83357 logic_cells=82859 registers=18127

Each lane adds about 9,000 cells, so 6 is the only lane count within 5,000
cells of 84,000. ``LANES`` stays 6. The schedule model (``python3 model/schedule.py``)
gives 16,045 cycles at six lanes against the limit of 17,000, and the bench
measures 16,046 at the ports.

The lane came out at 7,400 cells against 11,000 in the plan, and the crossbar
at 17,100 against 7,500, so the total still lands near the plan.

Vt mix: 62,495 RVT and 20,862 LVT cells, no SLVT. 2,754 clock gates cover
16,189 register bits.

Units alone
-----------

Before the top existed, each unit was synthesized alone at the slow corner
with an 833 ps clock, as a trial with scripts outside the project (design
review R10 asks for the correlator). Slack is the synthesis tool's estimate of
the layout, before placement.

======================= ======== ============= =========================
Unit                    Cells    Slack (ps)    Note
======================= ======== ============= =========================
``chest_lane``          7,422    +13           one lane
``chest_rsqrt``         691      +2
``chest_correlator``    6,002    +2            also meets 700 ps
``chest_snapshot``      3,624    +50
``chest_capture``       519      +101
``chest_wgt_out``       2,180    +6
``chest_regs``          1,945    +14
``chest_seq``           7,784    -2.7          six lanes
``chest_xbar``          17,111   +16           six lanes
======================= ======== ============= =========================

The correlator's 16 accumulators over eight passes fit the clock, against
the ripple carry of 32 accumulators that R10 found missing it.
