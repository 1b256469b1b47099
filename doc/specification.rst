anglesite_chest specification
=============================

``anglesite_chest`` is the pilot channel estimator and MMSE weight solver of a
4x4 line-of-sight MIMO microwave backhaul modem. It captures each 256-symbol
pilot preamble of the four receive streams, correlates it against the four
transmitters' QPSK pilots, accumulates a 32x32 space-time covariance, factors
the scaled and loaded matrix by block Cholesky on 4x4 blocks and solves for the
four 32-element weight columns of the time-domain equalizer to its east. It is
one flat level in ASAP7, clocked at 1.2 GHz.

The ports and registers are specified in :doc:`interface`. The floorplan,
clocking and power grid are in :doc:`floorplan`. The reference model in
``model/`` defines every bit of every result, and this document gives the rules
that it implements.

Reference documents
-------------------

The covariance and solve follow the space-time processing of *FASTAP: A
Scalable Anti-Jam Architecture for GPS* (sections on the space-time covariance
and its Cholesky factor and substitution) and *FPGA Implementation of STAP for
Passive Radar* (sections on the systolic factor and back substitution). Their
anti-jam and radar specifics are background only.

Parameters
----------

========== ======= ================================================
Name       Default Meaning
========== ======= ================================================
``LANES``  6       multiply-accumulate lanes, 3 to 8
========== ======= ================================================

``LANES`` is the only parameter of the top. It was set after the first
synthesis (see ``runs/``).

Update
------

An update turns one captured preamble into one set of channel taps and one set
of weights. It starts in the cycle after the 256th valid sample of a preamble
and ends when the last weight beat is accepted. It runs these phases on the
captured buffer set:

============== ============================================================
Phase          Work
============== ============================================================
Covariance     528 lower-triangle elements, ``LANES`` elements a pass of
               128 snapshots
Factor         scale, diagonal load, block Cholesky on 4x4 blocks, in place
Correlation    128 channel taps into the taps bank, while the factor runs
Substitution   forward and back, four right-hand sides
Output         32 beats of 144 bits on the weight port
============== ============================================================

The engine (lanes, crossbar and sequencer) runs one update at a time. An update
that is captured while the engine is busy waits, and the two buffer sets allow
one such update to wait. The output of update N runs while update N+1 uses the
engine. The substitution of update N+2 does not start until the last beat of
update N has been accepted, because the two updates share one half of the
substitution bank.

The longest update, measured at the ports, is at most 3,000 + 84,000 /
``LANES`` core cycles. The schedule model in ``model/schedule.py`` counts the
cycles of each phase and is documented in :doc:`schedule`.

Capture
-------

Samples arrive on ``smp_data`` in cycles with ``smp_valid`` high. Cycles with
``smp_valid`` low are ignored, ``smp_preamble`` included, so a preamble may
have gaps. A preamble run is a sequence of valid samples with ``smp_preamble``
high, and it ends at the first valid sample with ``smp_preamble`` low.

* At the first sample of a run, capture claims a free buffer set. If neither
  set is free, the whole run is dropped. A dropped run sets only the
  ``dropped`` flag of STATUS, at its first sample. A set that becomes free
  during a dropped run is not claimed by it.
* Sample n of the run (n = 0 to 255) is written to word n of the claimed set's
  four pilot buffers.
* The 256th sample completes the set and hands it to the engine. Further
  samples of the same run are ignored and set the ``long`` flag.
* A run that ends before its 256th sample frees its set and sets the ``short``
  flag. Nothing is computed from it.
* When a set is claimed, the four pilot seeds, the diagonal load and the
  decision delay are copied into that set's shadow registers. A register write therefore applies to the
  first preamble that starts after its acknowledge, and never to part of an
  update.

The first valid sample with ``smp_preamble`` high after a core reset starts a
run, so a preamble already under way when the reset ends is normally flagged
short. Where both sets are free, capture claims the set that it did not claim
last, and set 0 at the first claim after reset.

A set stays busy until the correlator has read it for the last time. It is
then free to be claimed again, while the rest of its update goes on.

Number formats
--------------

All signed values are two's complement. "Round" means round half up, that is
``(x + 2^(n-1)) >> n`` with an arithmetic shift. "Saturate" clips to the signed
range of the stated width.

================== ========= ================================================
Quantity           Format    Notes
================== ========= ================================================
Sample             12-bit    I and Q, integers
Pilot symbol       +-1 +-1j  QPSK
Tap                24-bit    I and Q, exact integer sums
Covariance element 32-bit    I and Q, exact integer sums
Matrix (scaled)    exact     held in the 48-bit accumulator, 32 fraction bits
Diagonal load      16-bit    unsigned, 16 fraction bits (0 to 1 - 2^-16)
Factor element     18-bit    signed, 16 fraction bits (Q2.16)
Pivot (diagonal)   18-bit    reciprocal square root, 12 fraction bits (Q6.12)
Right-hand side    exact     held in the 48-bit accumulator, 32 fraction bits
Weight             18-bit    signed, 16 fraction bits (Q2.16)
Accumulator        48-bit    I and Q, 32 fraction bits in the solve
================== ========= ================================================

A complex 18-bit word holds I in bits 17:0 and Q in bits 35:18. A complex
24-bit or 32-bit word holds I in bits 31:0 and Q in bits 63:32, sign-extended.

Pilots
------

Each transmitter t has a 23-bit linear feedback shift register with the
polynomial x^23 + x^18 + 1. Its state s is loaded from the shadowed seed of t at
the start of every pass of the correlator. One step outputs bit s[22] and shifts
in s[22] xor s[17] at bit 0. A seed of zero gives all-zero bits, which is
allowed.

Symbol n (n = 0 to 255) takes two steps. The first bit b0 gives I = 1 - 2 b0 and
the second bit b1 gives Q = 1 - 2 b1. Symbol 0 uses the first two bits after the
seed is loaded.

Channel taps
------------

The taps are the cross-correlations of the snapshots with each transmitter's
pilot, over the same 128 snapshots as the covariance. With the decision delay
D (register DELAY, 0 to 7, shadowed with the seeds), tap l (l = 0 to 7) of
receive stream s and transmitter t is the correlation at lag l + D - 7:

    h[t][s][l] = sum over n with 121 <= n - l <= 248 of r_s(n) * conj(p_t(n - l + 7 - D))

where r_s(n) is sample n of stream s and p_t(m) is pilot symbol m of
transmitter t. Every sum has 128 terms. Samples 121 to 255 take part, and
of the pilot only symbols 128 - D to 255 - D. With p = pI + j pQ, the product is
(rI pI + rQ pQ) + j (rQ pI - rI pQ), so no multiplier is needed. Each component
is at most 2^19 in magnitude.

The taps bank holds tap (t, s, l) in word 32 t + 8 s + l. The correlator also
finds the largest magnitude of any I or Q component of the 128 taps, m_b, and the
tap exponent e_b, the bit length of m_b (0 when m_b is 0, at most 20).

Snapshots and covariance
------------------------

Snapshot k (k = 0 to 127) is the 32-element vector

    x_k[8 s + d] = r_s(128 + k - d),   s = 0 to 3, d = 0 to 7

so element d is the sample delayed by d. Samples 121 to 127 enter only as
delayed elements. The covariance is

    R[i][j] = sum over k of x_k[i] * conj(x_k[j]),   i >= j

for the 528 elements of the lower triangle, diagonal included. Each component is
an exact 32-bit integer (at most 2^30 in magnitude). The diagonal is real and
non-negative.

The covariance banks hold block (I, J) = (i div 4, j div 4) of the lower
triangle in bank (I - J) mod 8, at word 16 J + 4 (i mod 4) + (j mod 4). Bank 0
holds the eight diagonal blocks, of which only the lower triangle is written,
and bank d holds 8 - d blocks. The factor overwrites each element in place.

The covariance exponent e_A is the bit length of the largest diagonal element
(0 when the matrix is zero, at most 31).

Scaling and diagonal load
-------------------------

The factor works on the matrix

    A = R * 2^(-e_A) + lambda * I

where lambda is the shadowed diagonal load. The largest diagonal element of
R * 2^(-e_A) lies in [0.5, 1). The scaled elements are never rounded. Each one
enters an accumulator as R[i][j] << (32 - e_A), plus lambda << 16 on the
diagonal.

Factor
------

The factor computes the lower-triangular L with A = L L^H. Each element is one
accumulation followed by two roundings. For each column j = 0 to 31 and each
row i >= j:

    acc[i][j] = A[i][j] * 2^32 - sum over k < j of L[i][k] * conj(L[j][k])
    t[i][j]   = saturate18(round(acc[i][j], 16))
    r[j]      = rsqrt(Re t[j][j])
    L[i][j]   = saturate18(round(t[i][j] * r[j], 12))   for i > j

The products are exact, so the order of the accumulation does not change the
result, and any schedule that keeps each element in one 48-bit accumulator
matches the model. The accumulator never overflows: its magnitude stays below
2^42.

The diagonal word of column j holds r[j] (I = r[j], Q = 0), not L[j][j], so the
substitution needs no divider.

Reciprocal square root
----------------------

For a pivot d (18 bits, 16 fraction bits), rsqrt(d) is the largest 18-bit value
r (12 fraction bits, 0 to 2^17 - 1) with r^2 * d <= 1, that is
r^2 * d_int <= 2^40 in integers. When d <= 0 every r passes, so the result is
2^17 - 1. Values of d up to and including 2^-10 also give 2^17 - 1, since
the true value does not fit. The unit computes one bit a cycle from bit 16 down to bit 0, holding
r^2 d and r d in its registers.

Right-hand sides
----------------

The MMSE weight of transmitter t for snapshot element i solves A w = b_t, where
b_t is the scaled cross-correlation of the snapshot with the pilot symbol D
samples back, E[x conj(p_t(n - D))]. Element 8 s + d of it is the tap at lag
D - d, which is tap index 7 - d:

    b_t[8 s + d] = h[t][s][7 - d] * 2^(-e_b - 1)

The reversal is needed because snapshot element d is the sample delayed by d,
while tap l is the pilot delayed by l + D - 7. The largest component of b lies
in [0.25, 0.5), which leaves one bit of headroom for the weights. The column
enters an accumulator as h << (31 - e_b).

The decision delay is programmable because the best value follows from the
channel. A line-of-sight channel, whose strongest path comes first, is
equalized best with a small delay, and a channel whose energy comes late with
a large one.

Substitution
------------

For each transmitter t, forward substitution gives y from L y = b:

    acc  = b[i] * 2^32 - sum over k < i of L[i][k] * y[k]
    y[i] = saturate18(round(saturate18(round(acc, 16)) * r[i], 12))

for i = 0 to 31, and back substitution gives w from L^H w = y:

    acc  = y[i] * 2^32 - sum over k > i of conj(L[k][i]) * w[k]
    w[i] = saturate18(round(saturate18(round(acc, 16)) * r[i], 12))

for i = 31 down to 0. The substitution bank holds y and then w for transmitter
t, element i, at word 128 h + 32 t + i of half h. The halves alternate between
updates, starting with half 0 after reset.

Weights and their scale
-----------------------

The weights leave in Q2.16 and saturate at the ends of that range. They solve
the scaled system, so the weights of the unscaled system R w = h are
w * 2^(e_b + 1 - e_A) when the load is zero. The SCALE register reports e_A and e_b
of the update whose weights are on the port. A load that is too small for the
channel's conditioning saturates weights, and choosing it is the software's
part.

Solve health
------------

*Added in release 1.1.* The HEALTH register reports how often the factor and
the solve of an update clipped, so that the software can see when the
diagonal load is too small for the channel.

* A pivot is counted when its reciprocal square root was clipped to 2^17 - 1,
  that is when Re t[j][j] is at most 2^-10 (at most 64 in integers with 16
  fraction bits, every value of zero or below included). This is exactly the
  case r[j] = 2^17 - 1. The count is 0 to 32.
* A weight element w_t[i] (128 complex elements an update) is counted when
  either of the two saturations of its last step in the back substitution
  clipped, on the I or on the Q part: the saturation of round(acc, 16) or the
  saturation of the rounded product with r[i]. A saturation clips when the
  value before it lies outside -2^17 to 2^17 - 1. The count is 0 to 128.
  Elements of y and of the factor are not counted.

Both counts belong to one update. HEALTH takes them, and SCALE takes e_A and
e_b, at the clock edge that loads beat 0 of that update into the weight port
registers, so in the first cycle in which beat 0 is on ``wgt_data`` both
registers describe the update on the port. Bit 3 of STATUS is set at the same
edge when the new HEALTH value is not zero. A core reset clears both counts
of every update that has not reached the port. Nothing else in the function
or the schedule changes from release 1.0: weights, taps, SCALE and the update
cycles are bit-exact and cycle-exact with it.

Lanes
-----

Each lane has one complex 18x18 multiplier and four complex 48-bit
accumulators. The crossbar feeds it two complex operands a and b a cycle.
Each operand may be conjugated, the product may be added or subtracted, and the
target accumulator may first be loaded with a preload value shifted left by 0
to 32 bits (plus the diagonal load when the element is on the diagonal). The
pipeline is:

1. operand registers,
2. and 3. the four real 18x18 products, in two stages,
4. the complex sum of the partial products,
5. the accumulate, the 48-bit adder and the accumulator select only,
6. round half up and saturate to 18 bits, or pass the exact 32-bit value.

Saturation and rounding stay outside the accumulate loop. A lane can also round
a bare product (used for t * r).

Engine schedule
---------------

The sequencer keeps every single-port macro to one access a cycle by the
construction of its schedule, and each SRAM wrapper asserts it.

* **Covariance.** Each pass gives every lane one element of the lower
  triangle, taken in the order of :doc:`schedule` (by lag, so the snapshot
  operands come from two rotators rather than a multiplexer for each lane). A
  pass reads samples 128 to 255 of the four streams in lockstep into the
  snapshot register, and each lane multiplies two of its 32 elements every
  cycle. Samples 121 to 127 are read once at the start of the update into a
  priming copy, which preloads the delay line before each pass. A pass takes
  129 cycles, one of which reads out the lane's finished element, and each
  finished element is written during the next pass.
* **Factor.** Block column J = 0 to 7 is processed in groups of up to LANES
  consecutive rows, starting at row 4 J. A lane holds the four columns of its
  row in its four accumulators. It first preloads them, then subtracts the
  products of earlier block columns K < J in steps of four periods of four
  cycles: its own element L[i][k] is read once and used four times against the
  four pivot-row elements L[4J + c][k], which are read one a cycle and
  broadcast. Lanes in the same block row read at different cycles of each
  period, and the lanes of the pivot rows take their element from the pivot
  column register, so no bank is read twice in a cycle. The chain then
  finishes the columns one at a time: round, wait for r (from the rsqrt unit
  when the pivot row is in the group, else from bank 0), multiply, round,
  write, and subtract the product with the pivot rows' new elements from the
  later columns.
* **Correlation.** Eight passes of 158 cycles, one for each stream and pair of
  transmitters, each reading words 121 to 255 of that stream's pilot buffer
  after the pilot generators have been rolled forward to symbol 128 - D. It
  takes 1,277 cycles in all and runs during the factor.
* **Substitution.** Rows are processed in groups of up to LANES. A lane holds
  the four right-hand sides of its row. The solved elements are broadcast from
  the substitution bank, and the group then finishes its rows in order, each
  row's result forwarded to the rest of the group.
* **Output.** Reads the weights of the finished update in cycles that the
  sequencer leaves free on the substitution bank, four reads to a beat.

The lanes' rounded results and the rsqrt output are forwarded into the central
crossbar stage, so a dependent step does not go through a bank.

Clocks, resets and modes
------------------------

=============== =============== =============== ===================
Clock           Function mode   Scan shift      Source
=============== =============== =============== ===================
``clk_core``    0.833 ns        10 ns           south-west corner
``clk_reg``     4.0 ns          10 ns           south edge
=============== =============== =============== ===================

The two clocks are asynchronous. Every control flop resets synchronously from
its own domain's internal reset, because the kit's scan flops have no
asynchronous reset. Datapath registers (operands, products, accumulators, bank
read registers, beat data) are not reset, since every one of them is written
before it is used. Each clock gate is forced open while its domain is in reset, so gated
flops see the reset, and its test enable is ``scan_en``. Either clock may stop
while no reset is low, and the other domain then waits for it.

A reset of one domain alone:

* ``rst_reg_n`` resets the register front end. The front end's internal reset
  lasts at least 4 ``clk_reg`` cycles after the input rises. ``reg_ack`` stays
  low and requests are ignored meanwhile. The core sees the request level fall
  and abandons an access that it has not yet performed. The register file,
  which is in the core domain, keeps its contents.
* ``rst_core_n`` resets the core, the register file included, and the weight
  port. The front end learns of it first: the input is synchronized into
  ``clk_reg`` directly, and the front end then holds ``reg_ack`` low and keeps a
  pending request. The core's internal reset starts 32 core cycles after the
  input falls (over six ``clk_reg`` periods, so the front end has blocked
  before any core flop is cleared). A rise of the input passes two
  synchronizer flops, the 32-cycle delay, a 32-cycle stretch and an output
  register, so the 67th rising edge of ``clk_core`` after the rise is the
  last at which core flops are reset. Capture takes samples from the 68th
  edge on, so a preamble whose first sample is sampled at that edge or later
  is captured. An access caught by a core reset is performed after it, and
  its acknowledge carries data read after the reset.

While the core is in reset no sample is captured and ``wgt_valid`` is low.

In ``shift`` mode ``scan_en`` is high and both clocks run at 10 ns. The 16 scan
chains are stitched after placement. Chains 0 to 14 hold the ``clk_core`` flops
and chain 15 the ``clk_reg`` flops.
