Reference model
===============

``model/chest_model.py`` computes every bit of an update from the 256
preamble samples, the four pilot seeds, the diagonal load and the decision
delay D: the 128 channel taps, the covariance, the factor, the substitution
results, the 32 weight beats and the SCALE value. It follows the rules of
:doc:`specification` in Python integers, one function per step, and asserts
that no accumulator reaches 2^42 in magnitude. numpy is used only by the
self-checks.

============================ ==============================================
Function                     Step
============================ ==============================================
``pilot_symbols``            LFSR x^23 + x^18 + 1, two bits a QPSK symbol
``correlate``                taps h[t][s][l] at lag l + D - 7, exact
``tap_exponent``             e_b
``covariance``               lower triangle of R, exact
``covariance_exponent``      e_A
``load_matrix``              R << (32 - e_A) plus the load << 16
``factor``                   L, pivots and r, with r[j] in place of L[j][j]
``rsqrt``                    the definition, by bisection over r
``rsqrt_recurrence``         the unit's digit recurrence
``rhs_column``               b_t[8s + d] = h[t][s][7 - d] << (31 - e_b)
``forward_substitution``     y from L y = b
``back_substitution``        w from L^H w = y
``weight_beats``             the 32 beats of :doc:`interface`, section Weights
``scale_register``           SCALE, e_A in 5:0 and e_b in 13:8
``cov_bank_address``         (bank, word) of element (i, j)
``tap_address``              taps bank word 32t + 8s + l
``sub_address``              substitution bank word 128h + 32t + i
``run_update``               all of the above for one preamble
============================ ==============================================

``run_update(samples, seeds, load, delay)`` returns an ``Update`` with every
intermediate result, the tap words and beats in port format, and a count of
the values that each rounding step saturated. The delay has no default, so a
caller written for the fixed delay fails rather than using a wrong one. Other
testbenches and scripts import the module from ``model/``.
``run_update(..., reverse_taps=False)`` builds the right-hand side without the
tap reversal and serves only as a bad input for the self-checks.

Running
-------

============================================ ==================================
Command                                      Result
============================================ ==================================
``python3 model/gen_cases.py``               rewrites ``tests/cases/``
``python3 model/gen_cases.py --out DIR``     writes the cases to DIR instead
``python3 model/test_model.py``              self-checks, exit status 1 on a
                                             failure
``python3 model/test_model.py --strict``     listed misses count as failures
============================================ ==================================

Only Python 3.11 and numpy are needed. The self-checks pin numpy to one
thread and write scratch files under ``build/model/``. On the project
machine one update takes about 0.1 s, the generator 2 s and the self-checks
14 s (runs of the commands above).

Test cases
----------

The generator is deterministic, with a fixed random seed for each case, and
asserts what each limit update is meant to exercise. Every file starts with a
``//`` line naming the generator and its command, and the hex files are read
with ``$readmemh``.

=============== ============= ===============================================
File            Lines         Contents
=============== ============= ===============================================
``meta.hex``    1             number of updates U
``regs.hex``    6 U           seed 0 to 3, the diagonal load and the
                              decision delay, 32 bits each
``samples.hex`` 256 U         ``smp_data`` of preamble sample n, 96 bits
``taps.hex``    128 U         tap word x = 32t + 8s + l, Q in 63:32 and I in
                              31:0, sign-extended
``weights.hex`` 32 U          the beats in port order, 144 bits
``scale.hex``   U             the SCALE value
``expect.txt``                e_A, e_b, pivots, r, saturation counts and the
                              first weights of each update
=============== ============= ===============================================

========== ======= ==========================================================
Case       Updates Contents
========== ======= ==========================================================
workload   6       channel updates (below), D 2 except D 7 in update 2 and
                   D 0 in update 4
regwrite   4       one channel, each update with its own seeds, load and
                   delay (0x0100 and 2, 0x0040 and 0, 0x0180 and 5, 0x0020
                   and 7)
limits     6       arithmetic limits (below)
small      2       channel updates for short runs, D 2 and 7
========== ======= ==========================================================

A channel update has a line-of-sight path of unit gain and random phase at
delay 0 for every transmitter and stream, and one or two complex Gaussian
echoes (0.35 rms) at delays 1 to 3. Three data symbols precede the pilots,
Gaussian noise is added at 20 dB SNR, and the samples are scaled so that the
largest component is 512, a quarter of the 12-bit range. The load is drawn
from 0x0020 to 0x0200 in steps of 0x0020 (2^-11 to 2^-7). The noise alone
is 1% of a scaled diagonal element of 0.5 to 1, so the largest loads are at
the noise level. A draw whose solve saturates any value is discarded and
drawn again. ``expect.txt`` gives the draw number, and the generator prints
the number of discarded draws of each case, which is 0 for every case (run
of ``python3 model/gen_cases.py``). In the regwrite case the generator also
checks that the next update's seeds change the taps, that its load changes
the weights and that its delay changes both.

====== ====================================== ================================
Update Samples, load and delay                Asserted
====== ====================================== ================================
0      every sample -2048-2048j, seed 0 for   every covariance element 2^30,
       transmitter 0, load 0x0800, D 3        e_A 31, every tap (0, s, l)
                                              -2^19, e_b 20
1      stream s +2047 or -2048 following the  taps (s, s, 0) at least
       sign of pilot s, load 0x0800, D 7      2^19 - 2^8, e_b 19
2      zero, load 0, D 0                      every pivot 0, every r 2^17 - 1,
                                              e_A and e_b 0, weights 0
3      zero, load 0x8000, D 7                 every pivot 0x8000, weights 0
4      stream s (s = 1 to 3) is stream 0      weights saturate, some r is
       plus 4 times pilot s, load 1, D 2      2^17 - 1
5      stream 0 -2048-2048j except 2047 in    pivot 0 is 2^17 - 1, r[0] 2896
       sample 128, others +-2047, load
       0xFFFF, D 2
====== ====================================== ================================

A tap component of 2^19 in magnitude needs all of its 128 terms at 4096 in
magnitude, which takes samples of -2048-2048j against a constant pilot. Seed
0 gives the constant pilot 1 + j. A nonzero seed never gives 23 zero bits in
a row, and none of the other three constant pilots is an LFSR sequence, so
update 0 holds the only taps of the cases at the specification's maximum,
and with any nonzero seed e_b is at most 19. In update 1, D 7 makes tap 0
the correlation at lag 0, where stream s follows pilot s.

The taps are taken over the same samples as the covariance, so the
right-hand side never has a component in the null space of a singular matrix.
Update 4 therefore uses a nearly singular matrix. Streams 1 to 3 differ from
stream 0 only by 4 times their own pilot, a power of 2^12 over the 128
snapshots, or about 2^-13 after scaling by 2^-25. The pivots of these
directions fall below 2^-10, so their r is 2^17 - 1 (the smallest pivot is
10, in ``expect.txt``), and the right-hand side of transmitter s has a
component along them. In update 5 the diagonal of stream 0 is 2^30 - 4095,
just below a power of two, so its scaled value plus the largest load rounds
to the largest pivot. The largest accumulator magnitude in all cases is
2^33.9 (the ``accumulator_largest`` line of ``model/test_model.py``), well
inside the 2^42 bound.

Rules settled by the model
--------------------------

Where :doc:`specification` leaves a detail open, the model decides as
follows.

* A negative pivot, which rounding can produce in a singular matrix, gives
  r = 2^17 - 1 like a zero pivot.
* The diagonal pivot never saturates, because the scaled diagonal is below
  1 and the load below 1 - 2^-16. The largest pivot is 2^17 - 1 and gives
  r = 2896.
* When every tap is zero, e_b is 0 and the right-hand side is zero. Its
  largest component lies in [0.25, 0.5) only when some tap is nonzero.
* y enters the back substitution as y << 16, which is y * 2^32 in value.
* The covariance and tap maps are those of :doc:`specification`: block
  (I, J) in bank (I - J) mod 8.

Self-checks
-----------

``model/test_model.py`` prints one PASS or FAIL line for each check and a
count at the end. Most checks also run on a bad input that they must reject,
printed as a line of its own with the suffix ``_negative``. Lines that start
with INFO give figures for information and count neither way.

======================= ===================================================
Check                   Method
======================= ===================================================
pilot_lfsr              the first 23 bits are the seed, and every output
                        obeys o[n + 23] = o[n] xor o[n + 5]
taps_window             for D = 0 to 7 on random samples, tap 7 - d equals
                        the correlation of snapshot element d with the
                        pilot D symbols back, summed from the snapshot
                        definition
rsqrt_definition        every 18-bit input: r * r * d <= 2^40, r + 1 fails
                        or r = 2^17 - 1, and r equals the closed form
                        min(2^17 - 1, isqrt(floor(2^40 / d)))
rsqrt_recurrence        the digit recurrence equals the definition for
                        every 18-bit input
cov_bank_map            528 distinct words, bank d holds 8 - d blocks
packing                 beats, words and samples against typed-in values
case_files              every update in ``tests/cases`` re-run from its
                        ``samples.hex`` and ``regs.hex``, and the files
                        equal a fresh run of the generator
float_solve             the solve against numpy (below)
equalize_every_decision the weights equalize a two-path channel (below)
equalize_late_path      the same with the strongest path second (below)
======================= ===================================================

Float cross-check
-----------------

The check compares the weights of every update that has nonzero taps and no
saturation with numpy's solution of the loaded matrix. It measures the
normwise backward error of the scaled solve,
``norm(A w - b) / (norm(A) norm(w) + norm(b))``, and requires it to be at
most 2^-9. The bound is a first-order estimate of the two largest error
sources, taken relative to norm(A), which is at least 0.5 because the largest
scaled diagonal element is:

* r is truncated to 12 fraction bits. With r = d^-1/2 its relative error is
  below 2^-12 * d^1/2, which perturbs the pivot by less than
  2 * d^3/2 * 2^-12. Since d is at most norm(A) and below 2, that is at most
  2^-10.5 norm(A).
* Every element of the factor, y and w is rounded twice to 16 fraction bits,
  with an error below (1 + 2^1/2) * 2^-17 = 2^-15.7. Over the 32 x 32
  elements that is at most 2^-10.7 in norm, or 2^-9.7 norm(A).

The two add up to just below 2^-9. The largest backward error in the cases
is 3.58e-4 (2^-11.4), in update 0 of the limits case, and every channel
update stays below 2^-13.5 (run of ``model/test_model.py``). The forward
error of the unscaled weights, w * 2^(e_b + 1 - e_A), against the solution
of (R + lambda 2^e_A) w = h_t, with h_t the reversed tap column, is held to
the first-order bound k e / (1 - k e), where k is the condition number and
e = 2^-9. It is checked wherever k e is below 0.5, which is 14 of the 15
updates.

The check resolves errors above 2^-9 norm(A) norm(w). Its negative controls
are the unreversed column, conjugated weights and the largest load of the cases
(0xFFFF) left out of the reference. A smaller load error is caught only by
the bit-exact case files.

Equalization check
------------------

The weights of transmitter t estimate s_t(n - D) as w^H x(n), that is the
sum over s and d of conj(w[8s + d]) * r_s(n - d), because A w = b with
b = E[x conj(s_t(n - D))]. The check computes the weights with load 0x0100
from a noise-free preamble through a 4 x 4 channel with two paths for every
stream pair and cross-coupling of 0.2, and applies them to a fresh burst of
1,493 QPSK symbols a transmitter. A check passes when every decision is right
and the solve saturates nothing.

================================= ========= === ========== ===========
Line                              Paths     D   Symbol     Correlation
                                                error rate
================================= ========= === ========== ===========
equalize_every_decision           1, 0.5j   0   0          1.000
equalize_every_decision           1, 0.5j   1   0          0.999
equalize_every_decision           1, 0.5j   2   0          0.999
equalize_delay_7 (INFO)           1, 0.5j   7   0.0375     0.871
equalize_late_path                0.5j, 1   7   0          1.000
equalize_late_path_delay_0 (INFO) 0.5j, 1   0   0.5581     0.396
================================= ========= === ========== ===========

The paths are the gains at delays 0 and 1, and the figures are from a run of
``model/test_model.py``. With the strongest path first, the inverse of the
channel is causal, and a small delay leaves lags D + 1 to 7 for it. With D 7
the wanted symbol sits at the last lag, so the interference that the echo of
s_t(n - 8) puts into r(n - 7) cannot be cancelled from inside the window.
With the strongest path second, the reverse holds. The weights built without
the tap reversal, at D 1, are rejected by the every-decision check. No check
is listed as a miss, and ``--strict`` only matters when one is.
