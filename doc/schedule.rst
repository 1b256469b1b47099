Engine schedule
===============

The engine runs every update as one fixed schedule. No step waits for data, so
the sequencer can place every bank access, crossbar capture and lane operation
in a known cycle, and it keeps each single-port macro to one access a cycle by
construction. The only waits are for the correlator, for the substitution half
that the weight output still holds, and for an update to be ready.

``model/schedule.py`` builds this schedule cycle by cycle for a lane count. It
holds every macro, lane, crossbar channel, write channel, capture register and
broadcast bus to one use a cycle, executes the schedule on integers through the
crossbar registers and the lane pipeline, and compares the factor and the
weights with the reference model. ``chest_seq`` follows the model's counters,
and the engine testbench compares its trace with the model's, cycle by cycle.

Datapath timing
---------------

A cycle number below is the cycle in which a lane sees an operation at its
inputs, or in which a macro performs an access.

=========================== ====== ===========================================
Path                        Cycles Stages
=========================== ====== ===========================================
bank read to lane           3      macro access, bank read register, first
                                   crossbar stage; the central stage feeds
                                   the lane's operand register
address to operand register 5      address register at the macro, access,
                                   bank read register, first stage, operand
                                   register
lane operation to result    6      ``LAT_RES``, the lane's pipeline
rsqrt start to r            18     ``LAT_RSQRT`` of ``chest_rsqrt``
source to bank write        2      write channel register, data register at
                                   the macro
=========================== ====== ===========================================

A lane's rounded result stays in its output register until its next RNDACC or
RNDPROD. The schedule relies on this to write results and to defer them.

The crossbar has one read channel A for every four lanes (lane n on channel
n div 4) and one channel B. Each channel carries one bank word a cycle.
Lanes that share a channel read in different cycles, lane n in slot n mod 4 of
a period. Lanes in one block row have different slots, and lanes with the same
slot are in different block rows, so they never ask one bank twice.

=================== ================================================ =========
Register            Contents                                         Source
=================== ================================================ =========
``a_next`` (lane)   operand a of the next period                     channel A
``a_hold`` (lane)   operand a of the current period, or t of a       a_next,
                    pivot column                                     result
``pre_hold`` (lane) covariance word of column 3 of the next group    channel A
``wb_hold`` (lane)  a deferred result waiting for its write          result
``pivcol`` (0-3)    the four pivot-row elements of one k, one copy   channel B
                    for every two lanes
``pivblk``          r and L of the current diagonal block, one r     rsqrt,
                    and one L written a cycle                        results
``rreg``            r of the substitution row being solved           channel B
``xa``, ``xb``      the lane's two snapshot elements                 snapshot
=================== ================================================ =========

Operand b is one broadcast bus for all lanes, except in the covariance, where
each lane takes its own ``xb``.

Covariance
----------

Element e (0 to 527) of the lower triangle has lag e div 32 and position
m = e mod 32. Lane n of pass p computes element p * LANES + n. Its operands
are a = x[(m + lag) mod 32] and b = x[m]. Without the wrap the element is
R[m + lag][m], the sum of a conj(b). With the wrap it is R[m][m + lag - 32],
the sum of conj(a) b, and the lane conjugates a instead of b. Lags 1 to 15
cover lags 17 to 31 through the wrap, and lag 16 has the positions 0 to 15
only. The lanes of a pass therefore take a and b from two rotations of the
snapshot vector, by (m + lag) mod 32 and by m of the pass's first element, and
a lane whose element has crossed into the next lag takes the next element of
the first rotation.

The update starts with the snapshot register's prime in cycle 0. Passes start
every 129 cycles from cycle 7, and snapshot k of a pass is in the register 3 +
k cycles after the pass starts. The lanes alternate accumulators 0 and 1 between
passes: LOADMAC with a zero preload on snapshot 0, MAC on snapshots 1 to 127,
and RNDACC in the 129th cycle. A pass takes 129 cycles, not 128, because the
RNDACC needs an issue slot of its own. Lane n's exact element is written to bank
(I - J) mod 8 eight cycles after the RNDACC, plus n, during the next pass. The
crossbar tracks the largest diagonal element as it is written and gives e_A.
The correlator starts with the last snapshot of the last pass.

Factor
------

Block column J is processed in groups of up to LANES consecutive rows from
row 4J, row first + n on lane n. A lane holds the four columns 4J + c of its
row in accumulators c. A group first updates its rows over k < 4J, then finishes
the four columns in a chain. Rows of the pivot block row J (pivot rows) need
only columns c up to their own row mod 4.

The first group of the factor preloads its accumulators in a window of 16
cycles: lane n reads column c in cycle 4c + n mod 4 and loads it three cycles
later. Every later group is preloaded during the chain of the group before it.

**Update.** Period m (k = m, K = m div 4) has four cycles, cycle c for column
c: ``acc[c] -= L[i][k] conj(L[4J + c][k])``. Both operands are read one period
ahead, so all reads of a cycle are for one K: channel B reads L[4J + c][k] from
bank (J - K) mod 8 into ``pivcol[c]``, and lane n reads L[i][k] from bank (I - K)
mod 8 into ``a_next`` in its slot. Non-pivot lanes take a from ``a_next`` in
cycle 0 and from ``a_hold`` after it. Pivot lane q takes a from ``pivcol[q]``,
which is not overwritten before cycle q of the period, so pivot rows need no
reads of their own. The first product into accumulator 3 is a LOADMAC with the
preload from ``pre_hold``. In the last period the products into accumulators 1
to 3 move one cycle later, so the chain's first RNDACC comes right after the
last product into accumulator 0.

**Chain.** Column c has a frame of 13 cycles, or 13 + LAT_RSQRT when its pivot
row is in the group with a row below it that waits for r. Slots are counted from
the frame's RNDACC. Lane slot s is n mod 4.

=============== ==============================================================
Slot            Event
=============== ==============================================================
0               RNDACC of column c: t in the result register six cycles later
6               rsqrt of the pivot row's t (pivot row in the group); in a long
                frame, t into ``a_hold``
6 or 6 + LAT_RSQRT RNDPROD t * r: r from the rsqrt output (long frame) or
                ``pivblk``
F - 1           MAC into column c + 1 with L[4J + c + 1][4J + c], from the
                pivot lane's result or ``pivblk``
1, 2 (next)     MAC into columns c + 2 and c + 3 in the next frame
2 + s           write of the previous column's L (frames 1 and 2)
4 + s           preload read of the next group, column 0 (frame 0)
6, 7, 8, 0      preload read of the next group, columns 1 and 2, for slots
                s = 0 to 3 (frames 1 and 2); the LOAD follows three cycles later
s               read of the next group's column 3 into ``pre_hold`` (frame 0)
=============== ==============================================================

The rsqrt writes r to ``pivblk`` and, two cycles later, to bank 0 at word
16J + 5c, the diagonal word. Later groups of the block column take r and the
diagonal block's L from ``pivblk`` and need no bank reads in their chain.

The next group's update starts three cycles after the RNDACC of column 3, so
column 3 finishes late. Its t stays in the result register during the next
update, which has no RNDACC or RNDPROD. The next group's frame 0 issues the
deferred RNDPROD of column 3 in slot 4 and takes its result into ``wb_hold`` in
slot 10. The column 2 results, captured into ``wb_hold`` at the RNDACC of column
3, are written in slots 8 to 11 of frame 0, and the column 3 results in slots
9 to 12 of frame 1. In a long frame 0 the deferred result would overwrite t, so
every long frame takes t from ``a_hold``.

The last group of a block column closes its chain without deferral, because the
next block column's update reads columns 4J + 2 and 4J + 3. Its frame 3 has the
RNDPROD, its column 3 results are written in frame 4, and the next update starts
13 cycles after frame 4. When a group's own rsqrt gives r of column 3 and it
has rows that wait for it, the next group's chain starts no earlier than four
cycles before that r is in ``pivblk``. This stalls the factor only after the
pivot group of block columns 0 and 1.

Block column 0 has no update, so each of its groups starts its chain two cycles
after the previous group's RNDACC of column 3, and loads accumulator 3 from
``pre_hold`` in slot 1 of its frame 0. The factor ends with the write of r for column 31.

Correlation
-----------

The correlator runs its eight passes from the end of the covariance and writes
the taps bank. The forward substitution starts no earlier than three cycles
after the correlator's done and takes e_b with it. With the correlator's 1,277 cycles
the factor is always the longer of the two.

Substitution
------------

Forward substitution takes rows 0 to 31 and back substitution rows 31 to 0, in
groups of up to LANES rows, the group's first row on lane 0. A lane holds the
four right-hand sides of its row in its four accumulators.

The first group of each direction preloads in a window, lane n's four words in
cycles 4n to 4n + 3: taps (t, s, 7 - d) for row 8s + d, shifted by 31 - e_b,
forward, or y from the substitution bank, shifted by 16, back. Its chain starts
4 LANES - 4 cycles after the window's first read.

**Update.** A group updates over the rows solved before it, one period of four
cycles for each solved row k, in the order they were solved. Cycle t of the
period computes ``acc[t] -= L * y[k][t]``. Channel B reads y[k][t] from the
substitution bank into ``pivcol[t]``, and lane n reads its element of L in its
slot: L[i][k] forward, conj(L[k][i]) back (from block (K, I) in bank (K - I)
mod 8). In the last period the products for t = 1, 2 and 3 move one, one and two
cycles later to make room for the chain's first RNDACCs.

**Chain.** Row q of the group has a frame of 13 cycles from T_q, on lane q. The
right-hand sides are interleaved so that the next row's steps fit between:

============================ =============================================
Cycle from T_q               Event
============================ =============================================
0, 3, 5, 8                   RNDACC of t = 0 to 3
2                            read of r of the row from bank 0 into ``rreg``
4 + s                        read of L of the row for every later lane
6, 9, 11, 14                 RNDPROD u * r of t = 0 to 3
12, 15, 17, 20               y of t = 0 to 3: every later lane subtracts
                             L times y, and y is written two cycles later
13 + 0, 2, 3, 8              preload read of the next group's row on lane q
============================ =============================================

Each row takes 13 cycles, the RNDACC, RNDPROD and MAC latencies in series. The
next group's update starts 30 cycles after the start of the last row's frame. A direction
ends with the write of the last row's y of t = 3, and the next phase starts in
the following cycle. The weights are ready in the cycle after the back
substitution's last write.

Output
------

The weight output reads the 128 words of the finished update in cycles that
leave the substitution bank free, four reads to a beat. After the back
substitution the bank is free, so with ``wgt_ready`` high the last beat is
accepted 130 cycles after the weights are ready.

Cycles
------

Run of ``python3 model/schedule.py`` (LAT_RSQRT 18, correlator 1,277 cycles).
The total counts the five cycles from the last preamble sample to the
engine's first cycle and the 130 cycles of the output, and is compared with the
specification's limit of 3,000 + 84,000 / LANES.

====== ======== ====== ======== ===== ====== ====== ====== ======
LANES  Covar.   Factor Forward  Back  Output Total  Limit  Margin
====== ======== ====== ======== ===== ====== ====== ====== ======
3      22,725   4,496  1,234    1,234  130   29,824 31,000 3.8%
4      17,050   3,401    984      984  130   22,554 24,000 6.0%
5      13,695   3,171    946      946  130   18,893 19,800 4.6%
6      11,376   2,782    876      876  130   16,045 17,000 5.6%
7       9,825   2,599    786      786  130   14,131 15,000 5.8%
8       8,540   2,267    688      688  130   12,318 13,500 8.8%
====== ======== ====== ======== ===== ====== ====== ====== ======

The covariance takes 129 cycles for each of the ceil(528 / LANES) passes, 76%
of the update at three lanes and 69% at eight. The factor's updates take 16J
cycles for each group of block column J, 1,968 cycles in all at three lanes and
800 at eight. The rest of the factor, 50 (L = 3) to 73 (L = 8) cycles for each
of its 51 to 20 groups, is the chains, the rsqrt of each pivot column, the
closing of each block column and the first preload window. The pivot groups of
block columns 0 and 1 stall the next chain for 19 and 5 cycles at every lane
count but four, whose pivot groups have no row below the pivot block. The
forward and back substitutions take the same time: 4 cycles for each solved row
and group, 13 for each row of a chain and 30 for each group's transition.

The schedule depends on LAT_RSQRT only through the pivot frames and the write
of r. With ``--lat-rsqrt`` it was built for 17 to 25 cycles: the margin at three
lanes goes from 3.9% to 3.4%, but at 19 and 22 cycles the write of r of a column
without a waiting row meets a chain write to bank 0, so a change of the rsqrt's
latency needs this check again.

The model counts every lane operation, and each product of the work appears
once: 67,584 in the covariance, 5,456 in the factor (the sum over columns j of
(32 - j) j) and 1,984 in each substitution. The factor has an RNDACC for each of
the 528 elements and an RNDPROD for each of the 496 below the diagonal, and
each substitution 128 of each.

Bank accesses of one update at six lanes:

============ ===== ===== ===== ===== ===== ===== ===== ===== ==== ===
Phase        cov0  cov1  cov2  cov3  cov4  cov5  cov6  cov7  taps sub
============ ===== ===== ===== ===== ===== ===== ===== ===== ==== ===
Covariance      80   112    96    80    64    48    32    16    0   0
Factor         160   560   544   512   448   368   272   144    0   0
Forward         80   112    96    80    64    48    32    16  128 488
Back            80   112    96    80    64    48    32    16    0 616
============ ===== ===== ===== ===== ===== ===== ===== ===== ==== ===

The covariance writes each word once, and each substitution reads every
element of L and every r once. The factor's channel B reads the pivot rows'
block (J, K) from bank J - K, and the lanes' reads go to banks I - K, so its
accesses spread over banks 1 to 7; bank 1, the busiest, has 19% of them at six
lanes and 22% at three.

Design review
-------------

Findings R1, R2, R9 and R11 of :doc:`design_review` are covered by the schedule
as follows.

* **R1.** A lane's four accumulators hold the four right-hand sides, so every
  element of L read in the substitution serves four products, while y is
  broadcast from the substitution bank. The back substitution reads column i
  of L from banks (K - I) mod 8, which spreads it over the banks like the
  forward one, and takes 688 (L = 8) to 1,234 (L = 3) cycles.
* **R2.** In the factor, the lanes of a cycle read banks (I - K) mod 8 and
  (J - K) mod 8 for one K, which are different banks, and the pivot rows read
  nothing. The per-bank counts above show the spread.
* **R9.** Results and r are forwarded into the central stage. A chain step is 13
  cycles, the lane's RNDACC and RNDPROD latencies and one MAC, and a pivot
  column adds LAT_RSQRT. The model checks each forwarded value in the cycle it
  is used.
* **R11.** The model counts every operation (above). A pass of the covariance
  takes 129 cycles, with the priming copy loaded once for the update.

Checks
------

=================================================== ===========================
Command                                             Result
=================================================== ===========================
``python3 model/schedule.py``                       the table above; exit status
                                                    1 on a conflict, a mismatch
                                                    or a missed limit
``python3 model/schedule.py --self-test``           four faulty schedules, each
                                                    rejected
``python3 model/schedule.py --case DIR --index N``  one update of a test case
``python3 model/schedule.py --trace FILE``          every access and operation
                                                    of the first lane count
``make -C tests/engine``                            the engine testbench for
                                                    LANES 3 to 8, compared with
                                                    the model
=================================================== ===========================

The engine testbench runs ``chest_engine`` with the real lanes, rsqrt,
snapshot register and correlator, the bank wrappers and the macro models, on
updates of ``tests/cases/``. For each run it compares the trace of every bank
access, lane operation and rsqrt start with the model's, the factor and the
weights in the banks with the reference model, and the cycle of
``upd_ready`` with the model's.
