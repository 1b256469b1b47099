Clock tree: SRAM clock pins and the leaf slew
=============================================

Two runs of ``flow/cts.tcl`` on the detailed placement of commit 2cdd776
(83,375 cells, 18 SRAMs, worst setup slack -2.4 ps with ideal clocks), with
the slow and fast Liberty loaded, clock wires priced at M5, LVT buffers
(``BUFx4`` to ``BUFx16f``, ``BUFx24`` at the root) and a skew bound of 40 ps.
Latencies are from ``flow/clock_report.tcl``, one corner a session, midway
between early and late arrival, on wires estimated from the placement.

cts-1
-----

The SRAM clock pins were taken off before the tree and then joined straight
to the net above the nearest leaf buffer. An SRAM clock pin loads 25 fF, as
much as 50 flops, and three pilot buffers landed on one ``BUFx8`` net::

     6   89.99  161.29   65.85  365.46 ^ clkbuf_7_28__f_clk_core/Y (BUFx8_ASAP7_75t_L)
     7    4.55   30.47  121.84  487.30 ^ clkbuf_leaf_394_clk_core/Y (BUFx4_ASAP7_75t_L)
                 30.47    0.19  487.49 ^ u_capture.pin_data[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The sample capture registers under that net came 108 ps after the mean, and
46 of the 246 registers on port paths were more than 41.7 ps (5% of the
period) from it. The tree builder also aimed at a leaf slew of 37.5 ps by
default, which gave 5,740 clock buffers in up to 10 levels.

cts-2
-----

Each SRAM now gets a ``BUFx8`` of its own beside its clock pin, fed from the
net above the nearest leaf buffer, and the tree aims at a slew of 55 ps at the
registers (``-max_slew``).

============================== ================ ================
Figure                         cts-1            cts-2
============================== ================ ================
clk_core buffers, levels       5,740, 10        3,726, 9
Insertion delay slow / fast    454.9 / 290.4    356.2 / 228.7
Skew slow / fast               124.0 / 87.9     29.5 / 25.1
Port registers off the mean    +108.0 (46 over) +15.5 (none over)
SRAMs from the mean, slow      -2 to +56        +8 to +24
clk_reg insertion, skew slow   126.8, 6.5       120.7, 8.4
Setup slack slow               +17.5            +15.7
Hold slack fast                +10.0            +10.0
Hold buffers                   5,594            5,178
============================== ================ ================

Most hold buffers sit on the scan paths (each flop's output into the next
one's scan input, about 2,000) and their chains, and 17 at SRAM inputs. The
SRAMs still come 8 to 24 ps after the mean at the slow corner, so their 50 ps
input hold is met by the address and data registers' own delay rather than
by an earlier clock.

Not checked here: routed wires (see ``route-first.rst``) and the typical
corner's clock slew, which only sign-off times.
