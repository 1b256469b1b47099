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
cts-1                   2cdd776 clock tree   +17.5   0.0     +10.0  n/a      n/a   15,761
cts-2                   2cdd776 clock tree   +15.7   0.0     +10.0  n/a      n/a   15,604
route-1                 2cdd776 global route +30.1   0.0     +10.3  4 (0)    n/a   15,786
route-2                 2cdd776 detail route +33.1   0.0     +10.0  4 (0)    0     15,865
eco-1                   2cdd776 ECO          +33.2   0.0     +11.9  n/a      0     n/a
flow-1                  02f0c3b ECO, GDS     +33.1   0.0     +10.2  4 (0)    0     15,865
flow-2                  02f0c3b ECO, GDS     +21.4   0.0     +10.1  3 (0)    0     15,786
flow-3                  02f0c3b ECO, GDS     +17.4   0.0     +10.1  2 (0)    0     15,793
closure-1               79a40a5 sign-off     +30.8   0.0     +9.0   7 (0)    0     15,761
closure-2               2757405 sign-off     +28.4   0.0     +9.7   2 (0)    0     15,705
release-1.1             fafde5e ECO sign-off +28.7   0.0     +8.7   0 (0)    0     15,881
g1300-trial-1           67ecdd6 detail route +24.3   0.0     +8.8   3 (0)    0     16,487
g1300-trial-2           67ecdd6 clock tree   stopped n/a     n/a    n/a      n/a   n/a
g1300-trial-3           67ecdd6 detail route +18.2   0.0     +9.6   6 (0)    0     16,501
g1300-trial-4           c2aa042 detail route +16.7   0.0     +9.1   5 (0)    0     16,414
g1300-trial-5           8030097 ECO, GDS     +21.8   0.0     +10.1  9 (0)    0     16,411
g1300-signoff-1         1868357 sign-off     +12.9   0.0     +9.9   5 (0)    0     16,256
release-2.0             88bd242 sign-off     +21.1   0.0     +9.5   5 (0)    n/r   16,415
release-2.0-2           e9cc1fc sign-off     +21.1   0.0     +9.5   5 (0)    0     16,257
lp-attempt-1            5f4693b ECO, GDS     +28.4   n/r     +10.4  n/r      n/r   n/r
lp-attempt-2            9f56433 ECO, GDS     +21.7   n/r     +10.2  n/r      n/r   n/r
lp-attempt-3            9df0335 ECO, GDS     +18.7   n/r     +10.3  n/r      n/r   n/r
lp-attempt-4            c75d95f ECO, GDS     +24.0   0.0     +10.1  3 (0)    0     15,798
lp-attempt-5            7e2156f ECO, GDS     +18.7   0.0     +10.2  2 (0)    0     15,803
lp-signoff-1            7e2156f sign-off     +25.0   0.0     +9.4   2 (0)    0     15,645
release-2.1             118e40d sign-off     +25.0   0.0     +9.4   2 (0)    0     15,645
sp-signoff-1            250d6fd sign-off     +27.2   0.0     +9.9   n/r      0     15,957
sp-signoff-2            6caaf72 sign-off     +24.5   0.0     +9.7   n/r      0     15,932
sp-signoff-3            f73f230 sign-off     +24.0   0.0     +10.1  n/r      0     15,970
sp-signoff-5            e8cf41b sign-off     +25.0   0.0     +8.8   n/r      0     15,959
trial-2.3               12a3eca ECO, route   +18.6   0.0     +3.2   n/r      0     n/r
r23-signoff-1           fdbbd34 sign-off     +28.2   0.0     +9.6   3 (0)    0     16,052
r23-signoff-2           9ebb1db ECO, GDS     +18.2   0.0     +10.2  8 (0)    0     n/r
r23-signoff-3           ec916bd sign-off     +23.8   0.0     +9.7   0 (0)    0     15,959
r23-trial-place         72c2b7f ECO, GDS     +18.9   0.0     +10.3  n/r      n/r   n/r
r23-trial-leaf          72c2b7f clock tree   stopped n/a     n/a    n/a      n/a   n/a
r23-trial-recover       72c2b7f ECO (sizing) +19.8   0.0     +10.2  n/a      n/a   n/a
r23-trial-roots         72c2b7f ECO, GDS     +15.6   0.0     +10.1  n/r      n/r   n/r
r23-trial-retune        72c2b7f ECO, GDS     +17.7   0.0     +10.1  n/r      n/r   n/r
r23-trial-icg           72c2b7f ECO, GDS     +18.3   0.0     +10.2  2 (0)    0     n/r
r23-trial-slew-60       72c2b7f ECO, GDS     +16.6   0.0     +10.1  n/r      n/r   n/r
r23-trial-slew-65       72c2b7f ECO, GDS     +17.5   0.0     +10.3  n/r      n/r   n/r
r23-trial-margin        72c2b7f ECO, GDS     +18.1   0.0     +10.2  n/r      n/r   n/r
r23-trial-few           72c2b7f ECO, GDS     +21.8   0.0     +10.1  1 (0)    0     n/r
r23-trial-skip          72c2b7f ECO, GDS     +16.0   0.0     +10.2  0 (0)    0     n/r
r23-signoff-4           eb8f43e sign-off     +24.4   0.0     +8.6   0 (0)    0     15,926
r23-release-bars        d6e8b5c sign-off     +24.4   0.0     +8.6   0 (0)    0     15,926
r24-layout-a            9b1fccd ECO, GDS     +19.9   0.0     +10.0  n/r      0     n/r
r24-layout-b            9b1fccd ECO, GDS     +14.4   0.0     n/r    n/r      0     n/r
r24-trial-few           9b1fccd ECO, GDS     +13.9   0.0     n/r    n/r      0     n/r
r24-eco-power           9b1fccd ECO (2.4)    +15.7   0.0     +10.2  0 (0)    0     n/r
r24-signoff-1           8465a83 ECO sign-off +24.4   0.0     +8.6   0 (0)    0     15,943
r24-release-bars        41a6ec2 ECO sign-off +24.4   0.0     +8.6   0 (0)    0     15,943
r24-eco1                9b1fccd ECO (1.1)    +21.8   0.0     +9.1   n/r      0     n/a
r24-compare             41a6ec2 RTL compare  n/a     n/a     n/a    n/a      n/a   n/a
======================= ======= ============ ======= ======= ====== ======== ===== ============

From the clock tree on, slack is from both corners in one session: WNS and TNS
at the slow corner, hold the worse of the slow and fast corners (always the
fast one here), on estimated wires until global routing and on extracted ones
after detailed routing. Overflow counts the global route's gcell edges over
their adjusted capacity, with those over their full track count in brackets.
Up to flow-3 the commit is that of the checkout, with the back-end scripts of
the work tree on top of it, so those runs cannot be rebuilt from a commit; so
are the grade's trials, whose settings landed in the commits that
``grade-1300.rst`` names. Release 2.3's trials (``r23-trial-*``, ``runs/release-2.3.rst``)
ran on edits of commit 72c2b7f's flow, and the settings taken landed in
commit eb8f43e. Release 2.4's layouts (``r24-*`` before r24-signoff-1,
``runs/release-2.4.rst``) ran on edits of commit 9b1fccd, and the ECO that
was taken landed in commit 683dc55; r24-eco1 is release 1.1's ECO stage
on the changed ECO scripts, with the stage's own slack, and r24-compare the
port comparison of release 2.4's RTL with release 2.0's, which times
nothing. Their area leaves out the macros (6,762 um2), as
sign-off's does.
From closure-1 on, every run is ``make signoff`` (or the make target named in
its record, ``make eco1-signoff`` for release-1.1, whose overflow is that of
the ECO stage's incremental global route) in a clean checkout of the named commit, with ``build/`` empty,
and its slack, hold and area are sign-off's figures.

Records:

* ``trial-synthesis.rst``: cell counts at 5, 6 and 7 lanes and the choice of 6.
* ``trial-placement.rst``: the first placement of the full design.
* ``cts-sram-clocks.rst``: the SRAM clock pins and the leaf slew of the clock tree.
* ``route-first.rst``: the overflow gate at global routing and the first detailed route.
* ``eco-hold.rst``: hold padding in the ECO stage.
* ``backend-signoff.rst``: the flow from the floorplan to the GDS, and the layout's part of sign-off.
* ``supply-bumps.rst``: the bump sites, the M8 and M9 mesh and static IR drop.
* ``signoff-1.rst``: the first whole sign-off, its failures and what followed.
* ``closure-1.rst``: the first whole run from a clean checkout, and the shift
  mode's ``scan_en``.
* ``closure-2.rst``: the signed-off run of release 1.0, the findings of the
  closure, and two further DRC draws.
* ``handoff-1.rst``: the hand-off package of release 1.0 and its checks.
* ``release-1.1.rst``: the signed-off run of release 1.1, the ECO on the
  final layout of release 1.0 (``make eco1-signoff``), its frozen figures,
  the changed cone and its hand-off package.
* ``grade-1300.rst``: the trial layouts of the 1.3 GHz grade, which chose its
  clock tree and its use of SLVT (g1300-trial-1 to g1300-trial-5).
* ``release-2.0.rst``: the first sign-off of the grade (g1300-signoff-1) and
  the release run of ``make signoff`` over releases 1.0, 1.1 and 2.0
  (release-2.0), with the grade's own checks and hand-off package.
* ``backpressure.rst``: the new set-up of the bench's ``test=backpressure``,
  its margin over periods and phases (backpressure-1), its gate-level runs
  and the fault planted for it.
* ``release-2.0-2.rst``: the signed-off run of ``make signoff`` over releases
  1.0, 1.1 and 2.0, one sign-off at a time, with every own check and
  hand-off package.
* ``power-2.0.rst``: the workload power of release 2.0 by kind and by unit,
  from the files of release-2.0-2's power check.
* ``grade-1300lp.rst``: the five layouts of release 2.1 with the power of
  each by kind and by unit (lp-attempt-1 to lp-attempt-5, ``n/r``: not
  recorded in the attempt's record), and the sign-off of attempt 5
  (lp-signoff-1) with the three failures that it found. The attempts'
  slack is the flow's own, at the final stage.
* ``release-2.1.rst``: the signed-off run of ``make signoff`` over releases
  1.0, 1.1, 2.0 and 2.1, one sign-off at a time, with every own check and
  hand-off package, the final layouts byte-identical to the earlier runs'.
* ``release-2.3.rst``: the three layouts and sign-offs of release 2.3 (the
  mends of release 2.1's RTL with release 2.2's spare cells), the checks of
  the mends, and the flow changes that brought the last layout's standard
  cells within their goal.
* ``release-2.4.rst``: release 2.4's fault and mend, its two layouts from
  synthesis whose trees missed the standard-cell goal, the ECO on release
  2.3's final layout that was taken, and its sign-offs.
