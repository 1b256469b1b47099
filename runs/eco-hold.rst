ECO stage: hold padding on a routed database
============================================

``flow/eco.tcl`` on the filled database of ``route-first.rst`` (run route-2):
a fresh extraction, fillers removed, ``repair_design`` and setup and hold
repair with both corners loaded inside an incremental global route, the
changed cells legalized with every other cell locked, detailed routing, new
fillers and a new GDS. Nothing failed on the routed design (+33.1 ps setup at
the slow corner, +10.0 ps hold at the fast one), so the stage runs as the
plumbing for later changes.

eco-1
-----

The hold repair found two endpoints under the 10 ps margin and still added
1,725 buffers, padding ends that already met the margin::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1725 hold buffers.

Detailed routing then had 69 violations after its first iteration and none
from the third; the stage took 37 s.

eco-2 (in flow-1)
-----------------

The ECO's hold repair now pads only the ends that miss the margin (a
layout-tool option, set in the tool's hook file).

============================== =========== ===========
Figure                         eco-1       eco-2
============================== =========== ===========
Cells changed                  2,059       2
Router DRC violations          0           0
Setup slack slow (ps)          +33.2       +33.1
Hold slack fast (ps)           +11.9       +10.2
Hold slack slow (ps)           +29.6       +24.7
============================== =========== ===========

The route and ECO stages read their own extraction (``write_spef`` and
``read_spef``), which is also the hand-off SPEF of the stage.
