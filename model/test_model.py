#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import cmath
import filecmp
import math
import random
import shutil
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chest_model as model
import gen_cases

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
BUILD = os.path.join(REPO, "build", "model")

# a listed miss is reported as FAIL but does not set the exit code unless --strict
LISTED_MISSES = {}

results = []


def report(name, ok, detail=""):
    listed = name in LISTED_MISSES and not ok
    results.append((name, ok, listed))
    tag = "PASS" if ok else "FAIL"
    suffix = " (listed miss: %s)" % LISTED_MISSES[name] if listed else ""
    print("%s %s %s%s" % (tag, name, detail, suffix), flush=True)


def inform(name, detail):
    print("INFO %s %s" % (name, detail), flush=True)


def expect_failure(name, check):
    """A negative control: the check must reject the bad input."""
    try:
        rejected = not check()
    except AssertionError:
        rejected = True
    report(name, rejected, "bad input rejected" if rejected else "bad input accepted")


# pilots

def lfsr_recurrence_holds(bits):
    return all(bits[n + 23] == bits[n] ^ bits[n + 5] for n in range(len(bits) - 23))


def lfsr_wrong_tap(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        out = (state >> 22) & 1
        state = ((state << 1) | (out ^ ((state >> 18) & 1))) & ((1 << 23) - 1)
        bits.append(out)
    return bits


def test_pilots():
    rng = random.Random(1)
    seeds = [rng.randrange(1, 1 << 23) for _ in range(20)] + [1, (1 << 23) - 1]
    ok = True
    for seed in seeds:
        bits = model.lfsr_bits(seed, 512)
        ok &= bits[:23] == [(seed >> (22 - k)) & 1 for k in range(23)]
        ok &= lfsr_recurrence_holds(bits)
        symbols = model.pilot_symbols(seed)
        ok &= all(symbols[n] == (1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(256))
    ok &= model.lfsr_bits(0, 512) == [0] * 512
    report("pilot_lfsr", ok, "seed bits first, o[n+23] = o[n] xor o[n+5], QPSK map, seed 0 all zero")
    expect_failure("pilot_lfsr_negative", lambda: lfsr_recurrence_holds(lfsr_wrong_tap(seeds[0], 512)))


# channel taps

def snapshot_correlation(samples, seeds, delay):
    """sum over k of x_k[8s + d] * conj(p_t(128 + k - D)), straight from the snapshot definition."""
    columns = []
    for seed in seeds:
        pilots = model.pilot_symbols(seed)
        column = []
        for s in range(4):
            for d in range(8):
                total_i = total_q = 0
                for k in range(128):
                    r_i, r_q = samples[128 + k - d][s]
                    p_i, p_q = pilots[128 + k - delay]
                    total_i += r_i * p_i + r_q * p_q
                    total_q += r_q * p_i - r_i * p_q
                column.append((total_i, total_q))
        columns.append(column)
    return columns


def taps_match(taps, columns):
    return all(taps[t][s][7 - d] == columns[t][8 * s + d] for t in range(4) for s in range(4) for d in range(8))


def test_taps():
    rng = random.Random(3)
    samples = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)] for _ in range(256)]
    seeds = [rng.randrange(1 << 23) for _ in range(4)]
    ok = all(taps_match(model.correlate(samples, seeds, delay), snapshot_correlation(samples, seeds, delay))
             for delay in range(8))
    report("taps_window", ok, "D 0 to 7: tap 7 - d equals the correlation of snapshot element d with the pilot "
           "D symbols back")
    expect_failure("taps_window_negative",
                   lambda: taps_match(model.correlate(samples, seeds, 3), snapshot_correlation(samples, seeds, 4)))


# reciprocal square root

def rsqrt_meets_definition(function, values):
    for d in values:
        r = function(d)
        if not 0 <= r <= model.RSQRT_MAX or r * r * d > 1 << 40:
            return False
        if r < model.RSQRT_MAX and (r + 1) * (r + 1) * d <= 1 << 40:
            return False
        closed = model.RSQRT_MAX if d <= 0 else min(model.RSQRT_MAX, math.isqrt((1 << 40) // d))
        if r != closed:
            return False
    return True


def rsqrt_strict(d):
    r = model.rsqrt(d)
    return r - 1 if d > 0 and r * r * d == 1 << 40 else r


def rsqrt_recurrence_from(d, top):
    square = product = r = 0
    for bit in range(top, -1, -1):
        trial = square + (product << (bit + 1)) + (d << (2 * bit))
        if trial <= 1 << 40:
            square = trial
            product += d << bit
            r |= 1 << bit
    return r


def test_rsqrt():
    every = range(-(1 << 17), 1 << 17)
    report("rsqrt_definition", rsqrt_meets_definition(model.rsqrt, every), "all 2^18 inputs")
    expect_failure("rsqrt_definition_negative", lambda: rsqrt_meets_definition(rsqrt_strict, every))

    mismatches = sum(1 for d in every if model.rsqrt_recurrence(d) != model.rsqrt(d))
    report("rsqrt_recurrence", mismatches == 0, "all 2^18 inputs, %d mismatches" % mismatches)
    expect_failure("rsqrt_recurrence_negative",
                   lambda: all(rsqrt_recurrence_from(d, 15) == model.rsqrt(d) for d in every))

    ends = (model.rsqrt(0), model.rsqrt(-1), model.rsqrt(64), model.rsqrt(65), model.rsqrt(1 << 16),
            model.rsqrt(model.RSQRT_MAX))
    report("rsqrt_ends", ends == (131071, 131071, 131071, 130059, 4096, 2896), "values %s" % (ends,))


# maps and packing

def map_is_bijective(address):
    seen = set()
    for j in range(model.SIZE):
        for i in range(j, model.SIZE):
            bank, word = address(i, j)
            if not (0 <= bank < 8 and 0 <= word < 128) or (bank, word) in seen:
                return False
            seen.add((bank, word))
    return len(seen) == 528


def test_maps():
    ok = map_is_bijective(model.cov_bank_address)
    blocks = {}
    for j in range(model.SIZE):
        for i in range(j, model.SIZE):
            bank, word = model.cov_bank_address(i, j)
            blocks.setdefault(bank, set()).add(word // 16)
    ok &= all(len(blocks[d]) == 8 - d for d in range(8))
    ok &= model.cov_bank_address(31, 0) == (7, 12) and model.cov_bank_address(9, 6) == (1, 22)
    report("cov_bank_map", ok, "528 elements on distinct words, bank d holds 8 - d blocks")
    expect_failure("cov_bank_map_negative",
                   lambda: map_is_bijective(lambda i, j: (model.cov_bank_address(i, j)[0], 4 * (i % 4) + (j % 4))))

    addresses = sorted(model.tap_address(t, s, lag) for t in range(4) for s in range(4) for lag in range(8))
    report("tap_map", addresses == list(range(128)) and model.tap_address(3, 2, 5) == 117)


def test_packing():
    weights = [[(4 * t + k, -(4 * t + k)) for k in range(32)] for t in range(4)]
    weights[2][9] = (-(1 << 17), (1 << 17) - 1)
    beats = model.weight_beats(weights)
    ok = len(beats) == 32
    for t in range(4):
        for i in range(32):
            field = (beats[8 * t + i // 4] >> (36 * (i % 4))) & ((1 << 36) - 1)
            re = field & 0x3FFFF
            im = field >> 18
            re -= (re >> 17) << 18
            im -= (im >> 17) << 18
            ok &= (re, im) == weights[t][i]
    ok &= model.pack18((-1, 1)) == 0x7FFFF
    ok &= model.pack_wide((-1, 2)) == 0x00000002FFFFFFFF
    row = [(-2048, 2047), (1, -1), (0, 0), (-1, -2048)]
    ok &= model.unpack_sample_row(model.pack_sample_row(row)) == row
    ok &= model.pack_sample_row([(1, 2), (0, 0), (0, 0), (0, 0)]) == 0x002001
    ok &= model.scale_register(30, 17) == 0x111E
    report("packing", ok, "beats, 18-bit and wide words, samples, SCALE")
    expect_failure("packing_negative", lambda: model.pack18((1, 0)) == model.pack18((0, 1)) or
                   model.pack18((0, 1)) == 1)


def test_accumulator_bound():
    expect_failure("accumulator_bound_negative", lambda: model.check_acc((1 << 42, 0)) is not None)


# case files

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0].startswith("// ") and "model/gen_cases.py" in lines[0], path
    return [int(line, 16) for line in lines[1:] if line.strip()]


def read_case_folder(folder):
    """The updates of a case re-run by the model, and the mismatches against the case's files."""
    count = read_hex(os.path.join(folder, "meta.hex"))[0]
    regs = read_hex(os.path.join(folder, "regs.hex"))
    rows = read_hex(os.path.join(folder, "samples.hex"))
    taps = read_hex(os.path.join(folder, "taps.hex"))
    beats = read_hex(os.path.join(folder, "weights.hex"))
    scales = read_hex(os.path.join(folder, "scale.hex"))
    assert len(regs) == 6 * count and len(rows) == 256 * count, folder
    assert len(taps) == 128 * count and len(beats) == 32 * count and len(scales) == count, folder
    updates = []
    mismatches = []
    for u in range(count):
        samples = [model.unpack_sample_row(word) for word in rows[256 * u:256 * (u + 1)]]
        seeds = regs[6 * u:6 * u + 4]
        load = regs[6 * u + 4]
        delay = regs[6 * u + 5]
        result = model.run_update(samples, seeds, load, delay)
        for name, ok in (("taps", result.tap_words() == taps[128 * u:128 * (u + 1)]),
                         ("weights", result.beats() == beats[32 * u:32 * (u + 1)]),
                         ("scale", result.scale() == scales[u])):
            if not ok:
                mismatches.append("%s update %d %s" % (os.path.basename(folder), u, name))
        updates.append((samples, seeds, load, delay, result))
    return updates, mismatches


def case_folder_matches(folder):
    return not read_case_folder(folder)[1]


def test_cases():
    names = ["workload", "regwrite", "limits", "small"]
    updates = []
    mismatches = []
    largest = [0]
    bounded = model.check_acc

    def tracked(acc):
        largest[0] = max(largest[0], abs(acc[0]), abs(acc[1]))
        return bounded(acc)

    model.check_acc = tracked
    try:
        for name in names:
            found, wrong = read_case_folder(os.path.join(CASES, name))
            updates += found
            mismatches += wrong
    finally:
        model.check_acc = bounded
    report("case_files", not mismatches, "%d updates re-run from samples.hex and regs.hex%s" %
           (len(updates), "; differ: " + ", ".join(mismatches[:6]) if mismatches else ""))
    inform("accumulator_largest", "2^%.1f over the cases" % math.log2(largest[0]))

    fresh = os.path.join(BUILD, "cases")
    shutil.rmtree(fresh, ignore_errors=True)
    run = subprocess.run([sys.executable, os.path.join(REPO, "model", "gen_cases.py"), "--out", fresh],
                         capture_output=True, text=True)
    differ = [] if run.returncode == 0 else ["generator exit status %d" % run.returncode]
    for name in names:
        for file in ("meta.hex", "regs.hex", "samples.hex", "taps.hex", "weights.hex", "scale.hex", "expect.txt"):
            ours = os.path.join(CASES, name, file)
            theirs = os.path.join(fresh, name, file)
            if not (os.path.exists(ours) and os.path.exists(theirs) and filecmp.cmp(ours, theirs, shallow=False)):
                differ.append("%s/%s" % (name, file))
    report("case_files_current", not differ, "tests/cases against a fresh run of the generator%s" %
           ("; differ: " + ", ".join(differ[:6]) if differ else ""))

    corrupt = os.path.join(BUILD, "corrupt")
    shutil.rmtree(corrupt, ignore_errors=True)
    shutil.copytree(os.path.join(CASES, "small"), corrupt)
    path = os.path.join(corrupt, "weights.hex")
    with open(path) as handle:
        lines = handle.readlines()
    lines[5] = ("1" if lines[5][0] != "1" else "2") + lines[5][1:]
    with open(path, "w") as handle:
        handle.writelines(lines)
    expect_failure("case_files_negative", lambda: case_folder_matches(corrupt))
    return updates


# float cross-check

def hermitian(cov):
    matrix = np.zeros((model.SIZE, model.SIZE), dtype=complex)
    for i in range(model.SIZE):
        for j in range(i + 1):
            matrix[i, j] = complex(*cov[i][j])
            matrix[j, i] = np.conj(matrix[i, j])
    return matrix


def scaled_matrix(result, load):
    return hermitian(result.cov) / 2.0 ** result.e_a + load / 65536.0 * np.eye(model.SIZE)


def reversed_column(result, t):
    return np.array([complex(*result.taps[t][s][7 - d]) for s in range(4) for d in range(8)])


def backward_error(result, load, weights):
    """Normwise backward error of the scaled solve, worst of the four transmitters."""
    scaled = scaled_matrix(result, load)
    norm = np.linalg.norm(scaled, 2)
    worst = 0.0
    for t in range(model.TRANSMITTERS):
        w = np.array([complex(*value) for value in weights[t]]) / 65536.0
        b = reversed_column(result, t) / 2.0 ** (result.e_b + 1)
        worst = max(worst, np.linalg.norm(scaled @ w - b) / (norm * np.linalg.norm(w) + np.linalg.norm(b)))
    return worst


def forward_error(result, load, weights):
    """Relative error of w * 2^(e_b + 1 - e_A) against numpy's solve of the unscaled loaded matrix."""
    unscaled = hermitian(result.cov) + load * 2.0 ** (result.e_a - 16) * np.eye(model.SIZE)
    worst = 0.0
    for t in range(model.TRANSMITTERS):
        w = np.array([complex(*value) for value in weights[t]]) / 65536.0
        reference = np.linalg.solve(unscaled, reversed_column(result, t))
        worst = max(worst, np.linalg.norm(w * 2.0 ** (result.e_b + 1 - result.e_a) - reference) /
                    np.linalg.norm(reference))
    return worst


def test_float(updates):
    # bound on the normwise backward error, see the reference model manual, section Float cross-check
    bound = 2.0 ** -9
    # zero right-hand sides (zero samples) leave nothing to compare
    clean = [update for update in updates if not update[4].saturated and update[4].e_b > 0]
    worst_backward = 0.0
    ok = len(clean) >= 12
    forward_checked = 0
    for _, _, load, _, result in clean:
        backward = backward_error(result, load, result.weights)
        worst_backward = max(worst_backward, backward)
        ok &= backward <= bound
        kappa = np.linalg.cond(scaled_matrix(result, load))
        if kappa * bound < 0.5:
            forward_checked += 1
            ok &= forward_error(result, load, result.weights) <= kappa * bound / (1 - kappa * bound)
    report("float_solve", ok, "%d unsaturated updates, worst backward error %.2e, bound %.2e, "
           "forward error checked on %d" % (len(clean), worst_backward, bound, forward_checked))

    samples, seeds, load, delay, result = clean[0]
    unreversed = model.run_update(samples, seeds, load, delay, reverse_taps=False)
    expect_failure("float_solve_negative_reversal",
                   lambda: backward_error(result, load, unreversed.weights) <= bound)
    flipped = [[(value[0], -value[1]) for value in column] for column in result.weights]
    expect_failure("float_solve_negative_conjugate", lambda: backward_error(result, load, flipped) <= bound)
    # the check resolves errors above bound * |A| |w|, so the load control leaves out the largest load
    samples, seeds, load, delay, result = max(clean, key=lambda update: update[2])
    expect_failure("float_solve_negative_load", lambda: backward_error(result, 0, result.weights) <= bound)


# equalization

def two_path_gains(first, second, coupling):
    gains = [[[0j] * 4 for _ in range(4)] for _ in range(4)]
    for t in range(4):
        for s in range(4):
            for delay, value in enumerate((first, second)):
                gains[t][s][delay] = value if s == t else coupling * value * cmath.exp(1j * (4 * t + s + delay))
    return gains


def equalize(gains, load, delay, reverse_taps, length=1500):
    """Symbol error rate and worst output correlation of w^H x(n) against s_t(n - D) on a fresh burst."""
    rng = random.Random(17)
    seeds = gen_cases.draw_seeds(rng)
    received = gen_cases.through_channel(gains, gen_cases.transmitted(rng, seeds), model.PREAMBLE)
    gain = 1024 / max(max(abs(v.real), abs(v.imag)) for row in received for v in row)
    samples = [[(round(received[s][n].real * gain), round(received[s][n].imag * gain)) for s in range(4)]
               for n in range(model.PREAMBLE)]
    result = model.run_update(samples, seeds, load, delay, reverse_taps=reverse_taps)

    data = [[gen_cases.qpsk(rng) for _ in range(length + gen_cases.HISTORY)] for _ in range(4)]
    burst = gen_cases.through_channel(gains, data, length)
    quantized = [[complex(round(v.real * gain), round(v.imag * gain)) for v in row] for row in burst]
    assert all(abs(v.real) <= 2047 and abs(v.imag) <= 2047 for row in quantized for v in row)
    snapshots = np.array([[quantized[s][n - d] for s in range(4) for d in range(8)]
                          for n in range(7, length)])
    errors = 0
    correlation = 1.0
    for t in range(4):
        w = np.array([complex(*value) for value in result.weights[t]]) / 65536.0
        estimate = snapshots @ w.conj()
        sent = np.array([data[t][n - delay + gen_cases.HISTORY] for n in range(7, length)])
        decided = np.sign(estimate.real) + 1j * np.sign(estimate.imag)
        errors += int(np.sum(decided != sent))
        correlation = min(correlation, abs(np.vdot(sent, estimate)) /
                          (np.linalg.norm(sent) * np.linalg.norm(estimate)))
    return errors / (4 * (length - 7)), correlation, result.saturated


def every_decision(gains, delays, reverse_taps=True):
    outcomes = [(delay,) + equalize(gains, 0x0100, delay, reverse_taps) for delay in delays]
    ok = all(rate == 0 and not saturated for _, rate, _, saturated in outcomes)
    detail = ", ".join("D %d rate %.4f correlation %.3f" % (delay, rate, correlation)
                       for delay, rate, correlation, _ in outcomes)
    return ok, detail


def test_equalize():
    # line of sight, strongest path first
    gains = two_path_gains(1, 0.5j, 0.2)
    ok, detail = every_decision(gains, [0, 1, 2])
    report("equalize_every_decision", ok, "paths 1 and 0.5j, coupling 0.2: " + detail)
    inform("equalize_delay_7", "same channel: " + every_decision(gains, [7])[1])
    expect_failure("equalize_reversal_negative", lambda: every_decision(gains, [1], reverse_taps=False)[0])

    # strongest path second
    gains = two_path_gains(0.5j, 1, 0.2)
    ok, detail = every_decision(gains, [7])
    report("equalize_late_path", ok, "paths 0.5j and 1, coupling 0.2: " + detail)
    inform("equalize_late_path_delay_0", "same channel: " + every_decision(gains, [0])[1])


def test_run_time(updates):
    samples, seeds, load, delay, _ = updates[0]
    start = time.time()
    model.run_update(samples, seeds, load, delay)
    elapsed = time.time() - start
    report("run_time", elapsed < 2.0, "one update %.2f s" % elapsed)


def guarded(name, test, *arguments):
    """A check that crashes is a failure."""
    try:
        return test(*arguments)
    except Exception as error:
        report(name, False, "crashed: %r" % (error,))
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--strict", action="store_true", help="count listed misses as failures")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    guarded("pilot_lfsr", test_pilots)
    guarded("taps_window", test_taps)
    guarded("rsqrt", test_rsqrt)
    guarded("maps", test_maps)
    guarded("packing", test_packing)
    guarded("accumulator_bound", test_accumulator_bound)
    updates = guarded("case_files", test_cases)
    if updates:
        guarded("float_solve", test_float, updates)
        guarded("run_time", test_run_time, updates)
    else:
        report("float_solve", False, "no updates read from the case files")
    guarded("equalize", test_equalize)

    passed = sum(1 for _, ok, _ in results if ok)
    listed = sum(1 for _, ok, is_listed in results if not ok and is_listed)
    failed = sum(1 for _, ok, is_listed in results if not ok and (args.strict or not is_listed))
    print("%d checks: %d passed, %d failed, %d listed misses" % (len(results), passed, failed, listed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
