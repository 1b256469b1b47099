Supply bumps and static IR drop
===============================

The block is fed from package bumps on its own M9, each rail at a 50 um
pitch, and the specification allows 3% static drop on each rail. The bump
sites come from ``scripts/bump_sites.py``, which reads the die size from the
DEF and the bump settings from ``flow/settings.tcl``, writes the ``[power]``
sources of ``signoff/anglesite_chest.toml`` and fails where a site misses an
M9 strap of its own rail. The power grid stage runs it and fails when the
sources in the sign-off configuration differ from the die's. Given the
straps of the earlier grid (10.8 um pitch, not under the sites), it failed
on all 24 sites, as it should.

ir-1
----

Layout of flow-2 (``backend-signoff.rst``). Bumps in a staggered pattern,
the first VDD site 25 um from the die's lower left corner and the VSS sites
25 um over in both directions: 12 sites a rail, one source point each. M9
straps 1.6 um wide, each rail at a 10 um pitch through the bump columns; M8
straps 1.6 um wide at a 10.8 um pitch. Sign-off, ``--only power,ir``::

    PASS  power        4 of 4 items passed, 1116 s
    FAIL  ir           0 of 2 items passed, 1598 s
            fail drop/VDD: 5.284 % (at most 3), 37 mV at g_cov[7].u_cov.u_macro (205.38, 160.632)
            fail drop/VSS: 7.3593 % (at most 3), 51.5 mV at clkbuf_0_clk_core (66.204, 16.74)
    figures: power_mw=128.51

The workload draws 128.5 mW, 3.3 W/mm2 of die, with the 18 SRAMs at 1.5 mW
each. Sign-off takes 0.4 ohm a square on M8 and M9, so a 1.6 um strap has
0.25 ohm/um, and a single 1.6 um source point forces each bump's 15 mA
through a few straps. The worst points lie where one rail's nearest sites
are farthest: the top right corner for VDD (rows at 25, 75 and 125 um on a
die 173.6 um high) and the bottom edge for VSS (rows at 50, 100 and 150 um).

Changes for ir-2: the pattern is centred on the die (first VDD site at 12.5
um, so VDD has 5 x 4 sites and VSS 4 x 3, each edge within 13 um of a VDD
row and 38 um of a VSS row); each bump feeds its rail at three rows of points
on every strap of its rail under a 16 um pad; M9 has 9 straps a rail to a
bump pitch (5.56 um), so three of them lie under each pad; M8 straps are 2.0
um (the layer's widest) at a 6.0 um pitch.

ir-2
----

Layout of flow-3, the same flow with the grid and sources above (the
placement and routing moved with the grid: setup +17.4 ps at the slow corner,
hold +10.1 ps at the fast one, no router violation). Sign-off, in the run of
``backend-signoff.rst``::

    PASS  power        4 of 4 items passed, 1357 s
    PASS  ir           2 of 2 items passed, 1703 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 108 points of power.sources

================ ============ ============
Figure           ir-1         ir-2
================ ============ ============
Sites VDD / VSS  12 / 12      20 / 12
Source points    24           288
Power            128.5 mW     128.5 mW
Drop VDD         5.28% (37.0  0.98% (6.9
                 mV)          mV)
Drop VSS         7.36% (51.5  1.44% (10.1
                 mV)          mV)
================ ============ ============

The 16 um pad is the flow's assumption (``bump_pad``), not a figure from the package:
with one source point a bump the drop would be higher. The SRAMs' power is
the specification's 1.5 mW each, not a model of theirs, so the drop is an
estimate. Current density is not judged (the kit has no limits).
