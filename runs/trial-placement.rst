Trial placement
===============

The full design at six lanes (83,375 cells, 18 macros) taken through
``make place THREADS=8`` on commit 2cdd776: floorplan, power grid, scan swap,
global placement, scan stitching and detailed placement. The same run, from a
clean checkout by ``.ci/run``, gave the same figures.

.. image:: trial_placement.png

================================== =====================================
Figure                             Value
================================== =====================================
Die                                225.7 x 173.6 um, aspect 1.300
Core                               221.4 x 169.3 um
Utilization                        56.0% at the floorplan, 56.9% placed
Scan                               18,127 flops; chains 0 to 14 hold
                                   1,200 or 1,201, chain 15 holds 121
Setup, slow corner                 -2.4 ps worst, -2.4 ps total, one
                                   endpoint
Hold, slow corner, ideal clocks    +12.0 ps
Floorplan check                    every check passed
Early sign-off                     lock, placement (taps), sdc,
                                   constrained, exceptions: passed
================================== =====================================

The worst path runs through a lane's first multiplier stage, from an operand
register to a partial-product register: a Booth select, a compressor tree of
full adders and a 24-bit carry. From ``build/flow/detail_place/timing.rpt``::

    Startpoint: u_engine.g_lane[3].u_lane.b_1[3]$_DFFE_PP_
    Endpoint: u_engine.g_lane[3].u_lane.low_2[0][21]$_DFFE_PP_
         31   17.8   41.0   29.3  206.0 v _090032_/Y (INVx5_ASAP7_75t_L)
          1    1.5   25.5   76.3  282.3 v _090043_/Y (AO222x2_ASAP7_75t_R)
          2    1.5   79.7  103.0  515.3 v _123059_/SN (FAx1_ASAP7_75t_R)
                                    768.1   data arrival time
                                    765.7   data required time
                                     -2.4   slack (VIOLATED)

The next nine endpoints are in the same stage of lanes 0, 2, 3 and 5, with
slack between +0.5 and +11 ps. The miss is within 5% of the period (42 ps),
so no RTL change was made for it. The clock tree and repair stages will see
it again.

Before the scan outputs got a buffer beside each chain's last flop, stitching
took setup from +12.6 ps to -192 ps, because the last flop of each chain drove
a long wire to its pin. That was fixed in ``flow/scan_stitch.tcl`` before
this run.

Not checked here: the clock tree, routing, the fast corner with real clocks,
the ``shift`` mode at placement (the flow times ``func`` only until the
tree), and static IR drop.
