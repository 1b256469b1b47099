#!/usr/bin/env python3
import argparse
import random

import frontend_sim as sim
from chest_model import correlate, pack_sample_row, pack_wide, tap_address, tap_exponent

CYCLES = 1277
PERIOD = 158
FIRST_READ = 21
RELEASE = 1263


def random_samples(rng, width=12):
    high = (1 << (width - 1)) - 1
    return [[(rng.randint(-high - 1, high), rng.randint(-high - 1, high)) for _ in range(4)] for _ in range(256)]


def random_seeds(rng):
    return [rng.getrandbits(23) for _ in range(4)]


def cases(rng):
    """(name, samples, seeds, delay, set, idle cycles before start, reset after start)"""
    yield "random", random_samples(rng), random_seeds(rng), 7, 0, 5, 0
    yield "seed zero", random_samples(rng), [0, 0, 0, 0], 0, 1, 9, 0
    extreme = [[(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)] for _ in range(256)]
    yield "extreme", extreme, [0x7FFFFF, 1, 0, 0x2AAAAA], 3, 0, 1, 0
    yield "zero samples", [[(0, 0)] * 4 for _ in range(256)], random_seeds(rng), 5, 1, 1, 0
    outside = [[(0, 0)] * 4 for _ in range(256)]
    for n in range(121):
        outside[n] = [(-2048, 2047)] * 4
    yield "samples before 121", outside, random_seeds(rng), 2, 0, 1, 0
    yield "small", random_samples(rng, 3), random_seeds(rng), 1, 1, 2, 0
    for abort in (700, 1270):
        yield f"reset at {abort}", random_samples(rng), random_seeds(rng), 4, 1, 3, abort
        yield f"after reset at {abort}", random_samples(rng), random_seeds(rng), 6, 0, 1, 0
    for delay in range(8):
        seeds = random_seeds(rng)
        seeds[delay % 4] = 0
        yield f"delay {delay}", random_samples(rng), seeds, delay, delay % 2, rng.randint(1, 20), 0

    # every tap exponent from 1 to 20: one sample in the window of magnitude
    # up to 2^11, or with seed zero a constant sample, whose taps are 256
    # times it
    for value in (1, -1, 2, 3, -4, 7, 8, -16, 31, 32, 64, -127, 128, 255, -256, 512, 1023, -1024, 2047, -2048):
        single = [[(0, 0)] * 4 for _ in range(256)]
        single[rng.randint(121, 255)][rng.randrange(4)] = (value, 0) if rng.getrandbits(1) else (0, value)
        yield f"one sample {value}", single, random_seeds(rng), rng.randrange(8), rng.getrandbits(1), 1, 0
    for value in (1, -2, 3, 4, -7, 8, 15, -16, 32, 63, -64, 128, -255, 256, 511, -512, 1024, -2047, -2048):
        constant = [[(value, value)] * 4 for _ in range(256)]
        yield f"constant {value}", constant, [0, 0, 0, 0], rng.randrange(8), rng.getrandbits(1), 1, 0


def buffer_words(rng, samples, run_set):
    words = [rng.getrandbits(32) for _ in range(2048)]
    for s in range(4):
        for n in range(256):
            row = [(0, 0)] * 4
            row[s] = samples[n][s]
            word = pack_sample_row(row) >> (24 * s)
            words[1024 * run_set + 256 * s + n] = word & 0xFFFFFF
    return words


def parse(lines):
    runs = []
    current = None
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind == "G":
            current = dict(start=int(fields[1]), exp_at_start=int(fields[3]), reads=[], writes=[], releases=[],
                           seq=[], done=[], taps={}, timeout=False, resets=[])
            runs.append(current)
        elif kind == "R":
            current["reads"].append(tuple(int(x) for x in fields[1:]))
        elif kind == "W":
            current["writes"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif kind == "L":
            current["releases"].append((int(fields[1]), int(fields[2])))
        elif kind == "S":
            current["seq"].append(int(fields[1]))
        elif kind == "D":
            current["done"].append((int(fields[1]), int(fields[2])))
        elif kind == "T":
            current["taps"][int(fields[1])] = int(fields[2], 16)
        elif kind == "E":
            current["exp_end"] = int(fields[2])
        elif kind == "A":
            current["resets"].append(int(fields[1]))
        elif kind == "TIMEOUT":
            current["timeout"] = True
    return runs


def check_run(check, name, run, samples, seeds, delay, run_set, previous_exp):
    start = run["start"]
    check.expect(not run["timeout"], f"{name}: no done within 3000 cycles")
    taps = correlate(samples, seeds, delay)
    e_b = tap_exponent(taps)
    for t in range(4):
        for s in range(4):
            for lag in range(8):
                address = tap_address(t, s, lag)
                got = run["taps"].get(address)
                want = pack_wide(taps[t][s][lag])
                check.expect(got == want, f"{name}: tap t{t} s{s} l{lag} at {address} is {got:016x}, expected {want:016x}")
    check.expect(len(run["done"]) == 1, f"{name}: {len(run['done'])} done pulses")
    if run["done"]:
        done, exp = run["done"][0]
        check.expect(exp == e_b, f"{name}: tap_exp {exp} at done, expected {e_b}")
        check.expect(done - start == CYCLES, f"{name}: done {done - start} cycles after start, expected {CYCLES}")
    check.expect(run.get("exp_end") == e_b, f"{name}: tap_exp after done")
    if previous_exp is not None:
        check.expect(run["exp_at_start"] == previous_exp, f"{name}: tap_exp not held until start")

    # pass p reads stream p / 2, words 121 to 255 of the set, one a cycle
    reads = run["reads"]
    expected = [(start + 1 + PERIOD * p + FIRST_READ + j, run_set, p // 2, 121 + j) for p in range(8) for j in range(135)]
    check.expect(len(reads) == len(expected), f"{name}: {len(reads)} reads")
    for index, (got, want) in enumerate(zip(reads, expected)):
        check.expect(got == want, f"{name}: read {index} at cycle {got[0] - start} set {got[1]} stream {got[2]} "
                                  f"word {got[3]}, expected {want[0] - start} {want[1:]}")

    writes = run["writes"]
    check.expect(len(writes) == 128 and len({w[1] for w in writes}) == 128, f"{name}: {len(writes)} tap writes")
    check.expect(len(run["releases"]) == 1, f"{name}: {len(run['releases'])} releases")
    if run["releases"] and reads:
        cycle, value = run["releases"][0]
        check.expect(value == 1 << run_set, f"{name}: release of {value:02b}")
        check.expect(cycle == reads[-1][0] + 1 and cycle - start == RELEASE, f"{name}: release at {cycle - start}")
    check.expect(len(run["seq"]) == 2, f"{name}: {len(run['seq'])} tap_seq_inc pulses")
    if len(run["seq"]) == 2 and writes and run["done"]:
        check.expect(run["seq"][0] < writes[0][0], f"{name}: first tap_seq_inc not before the first write")
        check.expect(run["seq"][1] > writes[-1][0], f"{name}: second tap_seq_inc not after the last write")
        check.expect(run["done"][0][0] > writes[-1][0], f"{name}: done not after the last write")
    return e_b


def check_aborted(check, name, run):
    """A reset ends the correlation: nothing is read, written or signalled from
    the first cycle after it."""
    check.expect(len(run["resets"]) == 2, f"{name}: reset not applied")
    if not run["resets"]:
        return
    after = run["resets"][0]
    late = [r for r in run["reads"] if r[0] > after] + [w for w in run["writes"] if w[0] > after]
    late += [x for x in run["releases"] if x[0] > after] + [d for d in run["done"] if d[0] > after]
    late += [s for s in run["seq"] if s > after]
    check.expect(not late, f"{name}: activity after the reset {late[:3]}")
    check.expect(run.get("exp_end") == 0, f"{name}: tap_exp {run.get('exp_end')} after the reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    work = sim.BUILD / "correlator"
    work.mkdir(parents=True, exist_ok=True)
    plan = list(cases(rng))
    lines = []
    for number, (name, samples, seeds, delay, run_set, idle, abort) in enumerate(plan):
        path = work / f"buffers_{number}.hex"
        path.write_text("\n".join(f"{word:08x}" for word in buffer_words(rng, samples, run_set)) + "\n")
        lines.append(f"{path} {run_set:x} " + " ".join(f"{seed:06x}" for seed in seeds) + f" {delay:x} {idle} {abort}")
    (work / "runs.txt").write_text("\n".join(lines) + "\n")

    binary = sim.build("tb_correlator", ["chest_pilot_gen.sv", "chest_correlator.sv"])
    sim.simulate(binary, args.seed, runs=work / "runs.txt", log=work / "log.txt")
    runs = parse((work / "log.txt").read_text().splitlines())

    check = sim.Checker("correlator")
    check.expect(len(runs) == len(plan), f"{len(runs)} runs logged of {len(plan)}")
    previous = None
    for (name, samples, seeds, delay, run_set, idle, abort), run in zip(plan, runs):
        if abort:
            check_aborted(check, name, run)
            previous = 0
            continue
        previous = check_run(check, name, run, samples, seeds, delay, run_set, previous)
        print(f"  {name}: e_b {previous}")
    raise SystemExit(check.finish())


if __name__ == "__main__":
    main()
