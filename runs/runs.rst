Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner with the 5% derates (10% on the SRAMs), 25 ps setup and 8 ps hold
uncertainty, clock gates and scan flops in. Before the clock tree the clocks
are ideal. Area is the standard-cell area of the placed design.

======================= ======= ============ ======= ======= ====== ======== ===== ============
Run                     Commit  Stage        WNS ps  TNS ps  Hold   Overflow DRC   Area um2
======================= ======= ============ ======= ======= ====== ======== ===== ============
trial-placement         2cdd776 detail place -2.4    -2.4    +12.0  n/a      n/a   14,581
======================= ======= ============ ======= ======= ====== ======== ===== ============

Records:

* ``trial-synthesis.rst``: cell counts at 5, 6 and 7 lanes and the choice of 6.
* ``trial-placement.rst``: the first placement of the full design.
