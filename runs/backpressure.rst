The set-up of test=backpressure (backpressure-1)
================================================

The bench's ``test=backpressure`` exists to bring about one scenario: update 2
solved while update 1 is still on the weight port, SCALE and HEALTH then
describing update 1, and update 2's beats following update 1's last. Until
release 2.0 it reached that scenario by chance. After update 0 was released
it kept ``wgt_ready`` at 10% while it read SCALE, HEALTH, STATUS and UPDATES
on the 250 MHz register port, and only then lowered it to 1%. The faster the
core clock, the more of update 1 drained during those reads:

============================= ======== ====================================
Run                           Period   Update 1's last beat against update
                                       2's first valid beat
============================= ======== ====================================
g1300-signoff-1 (1868357)     0.769 ns 215 cycles before, run fails
release-2.0 (88bd242)         0.769 ns 215 cycles before, run fails
g1300-signoff-1, same binary  0.833 ns 3 cycles before, pass
g1300-signoff-1, same binary  0.800 ns same cycle
g1300-signoff-1, same binary  0.740 ns same cycle
============================= ======== ====================================

So the sign-offs of releases 1.0 and 1.1 at 0.833 ns passed it with 3 cycles
to spare. The design was within its specification in every one of these
runs, with every beat, SCALE value and count as the model gives.

The change
----------

Only the set-up of this run changed, in ``tb/chest_tb.sv`` and in the
release 1.1 patch ``eco/tb.patch`` (``bench.diff`` in this folder, ``git
diff fafde5e e9cc1fc -- tb/chest_tb.sv eco/tb.patch``):

* The weight monitor sets ``wgt_ready`` to 1% as soon as update 1's first
  beat is accepted, before any register read, and holds it low once beat 31
  has been accepted, until STATUS reports the engine idle. The hold only
  guards the scenario. The low rate alone reached it in every run below.
* The run's own check stays: it fails when update 1 has left the port before
  STATUS reports update 2 solved. Every SCALE and HEALTH check of the run now
  fails when the update that it expects has left the port before the read,
  where the old run skipped the check.
* It also fails when update 2's first beat is valid more than 16 cycles
  after update 1's last, since that would mean update 2 was not solved in
  advance, and it requires STATUS bit 8 high while update 2 waits for the
  substitution bank.
* It prints its margin: from the STATUS read that reported update 2 solved
  (the cycle the read returned, so up to about 80 cycles after the engine
  finished) to update 1's last beat at the low rate, or to update 1's held
  beat where the hold engaged. The two new variables and the monitor lines
  that they drive are inert in every other run.

Margin over periods and phases
------------------------------

``make backpressure-margin THREADS=4``, work tree clean at commit e9cc1fc:
the changed run at four core periods, eight register clock phases (0.287 to
3.911 ns) and three seeds, for the sources of release 1.0 and for those of
release 1.1 and the grade, built once in the simulator and once in
Verilator, which sign-off runs the bench in. The tables are
``runs/backpressure/*.txt``, written by ``scripts/backpressure_margin.py``.
Margin in core cycles, 24 runs a cell:

=========== ================ ================ ================ ================
Period      1.0, simulator   Grade, simulator 1.0, Verilator   Grade, Verilator
=========== ================ ================ ================ ================
0.700 ns    1,534 to 1,855   1,534 to 1,855   614 to 2,456     544 to 2,267
0.769 ns    1,505 to 1,831   1,510 to 1,836   605 to 2,476     297 to 1,858
0.833 ns    1,514 to 1,844   1,519 to 1,849   248 to 2,376     454 to 1,727
0.900 ns    1,545 to 1,874   1,487 to 1,817   364 to 2,581     365 to 2,489
=========== ================ ================ ================ ================

No run needed the hold. Update 2 was reported solved 1,772 to 1,851 cycles
after update 0's last beat, with 12 to 26 of update 1's beats accepted by
then, and update 2's first beat was valid 0 to 4 cycles after update 1's
last. The two simulators draw different ready patterns from the same seed,
which is why their margins differ.

The bad input, a rate of 100% with no held beat
(``+backpressure_permille=1000 +backpressure_hold_beat=0``), failed on the
run's own check in all four builds at 0.700 ns::

    ERROR update 1 left the port before update 2 was solved

The same rate with the hold in place passes, carried by the hold, and prints
a negative margin (review row B1).

The sign-off's runs
-------------------

* ``make grade1300-bench`` (the grade's bench at 0.769 ns in sign-off), work
  tree whose bench and sources equal commit 3a8a0fc: 16 of 16 items pass; the run printed a margin of
  669 cycles. ``make bench`` and ``make eco1-bench`` at 0.833 ns on the same
  tree: all runs pass (margins 248 and 1,424 cycles), and release 1.0's
  coverage and mutants pass.
* Gate level (backpressure-gl), the bench of commit 3a8a0fc: the changed run
  at 0.769 ns on the grade's synthesized and final netlists of run
  release-2.0 (commit 88bd242), compiled as sign-off compiles them, from
  three random starts and from all ones: 8 of 8 pass, each with the RTL's
  margin of 669 cycles.
* Coverage and mutants of the grade at 0.769 ns (``signoff run --only
  coverage,mutants``, same tree): lines 99.4%, branches 98.3%, mutants 90%
  of all and 90% of control.
* The planted fault (``signoff run --only faults``, work tree equal to
  commit 9f91875): ``tests/faults/scale_follows_solve.patch`` makes SCALE and
  HEALTH take a newer solve into half 0 of the substitution bank while an
  update is on the port. The bench failed on it, as the fault entry requires::

      fail run/test=backpressure,cases=cases: ERROR SCALE with update 1 held
           and update 2 solved: expected 0x0000, got 0x111e
      fail run/test=health,cases=cases: ERROR HEALTH read -2 cycles from the
           first beat of the next update: expected 0x0000 (old), got 0x2a17

Review
------

One review of the changed run, given the specification of the weight port
and STATUS, the old and new run and the task, hunted for ways to pass
without reaching the scenario or to check less than before. It found no
dropped or weakened check, and three faults, rows B1 to B3 of
:doc:`../doc/design_review`: a margin that the run's own reads made and
that could not go negative (now counted at the low rate), a bad input that
passed under the hold (now hold off as well), and STATUS bit 8 used with a
meaning that the register table did not give (now defined there). It also
noted that ``+seed`` does not change the ready pattern of the weight
monitor. That holds in the simulator's build, whose pattern follows
``+verilator+seed`` instead (1,515 and 1,774 cycles at 0.769 ns for 1 and
2), while Verilator's follows ``+seed`` (669 and 638 cycles). The margin runs
give both, and ``doc/verification.rst`` lists it.
