#!/usr/bin/env python3
import argparse
import random

import frontend_sim as sim
from chest_model import pack_sample_row, snapshots, unpack_sample_row

SNAP_LATENCY = 3
PASS_CYCLES = 128
PRIME_CYCLES = 7


def random_samples(rng):
    return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)] for _ in range(256)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    sets = [random_samples(rng), random_samples(rng)]
    words = []
    for p in range(2):
        for s in range(4):
            for n in range(256):
                word = pack_sample_row(sets[p][n]) >> (24 * s) & 0xFFFFFF
                words.append(word | rng.getrandbits(8) << 24)

    # commands: (cycle, kind, set); passes back to back at the earliest cycle,
    # with gaps, and on both sets; a prime with the last read of a pass
    commands = []
    cycle = 4
    commands.append((cycle, "prime", 0))
    cycle += PRIME_CYCLES
    for gap in (0, 0, 0, 5, 1, 0):
        commands.append((cycle, "pass", 0))
        cycle += PASS_CYCLES + gap
    commands.append((cycle, "prime", 1))
    cycle += PRIME_CYCLES + 3
    for gap in (0, 0, 17):
        commands.append((cycle, "pass", 1))
        cycle += PASS_CYCLES + gap
    commands.append((cycle, "prime", 0))
    cycle += PRIME_CYCLES
    commands.append((cycle, "pass", 0))
    cycle += PASS_CYCLES

    # reset in the middle of a pass, then a prime in the first cycle after it
    commands.append((cycle, "pass", 0))
    resets = {cycle + 50, cycle + 51}
    cycle += 52
    commands.append((cycle, "prime", 1))
    cycle += PRIME_CYCLES
    commands.append((cycle, "pass", 1))
    cycle += PASS_CYCLES
    end = cycle + 20
    resets |= set(range(3))

    lines = []
    by_cycle = {c: (kind, p) for c, kind, p in commands}
    for c in range(end):
        rst = 1 if c in resets else 0
        kind, p = by_cycle.get(c, (None, rng.getrandbits(1)))
        lines.append(f"{rst:x} {int(kind == 'prime'):x} {int(kind == 'pass'):x} {p:x}")

    work = sim.BUILD / "snapshot"
    work.mkdir(parents=True, exist_ok=True)
    (work / "buffers.hex").write_text("\n".join(f"{word:08x}" for word in words) + "\n")
    (work / "commands.txt").write_text("\n".join(lines) + "\n")
    binary = sim.build("tb_snapshot", ["chest_snapshot.sv"])
    sim.simulate(binary, args.seed, buffers=work / "buffers.hex", commands=work / "commands.txt", log=work / "log.txt")

    valid = {}
    reads = []
    for line in (work / "log.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "V":
            valid[int(fields[1])] = int(fields[2], 16)
        else:
            reads.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))

    check = sim.Checker("snapshot")
    expected_valid = set()
    expected_reads = {}
    for c, kind, p in commands:
        if kind == "prime":
            for j in range(PRIME_CYCLES):
                expected_reads[c + 1 + j] = (p, 121 + j)
            continue
        cut = min([r for r in resets if r > c] + [end])
        for j in range(PASS_CYCLES):
            if c + 1 + j <= cut:
                expected_reads[c + 1 + j] = (p, 128 + j)
        reference = snapshots(sets[p])
        for k in range(PASS_CYCLES):
            at = c + SNAP_LATENCY + k
            if at > cut:
                break
            expected_valid.add(at)
            got = valid.get(at)
            check.expect(got is not None, f"pass at {c}: no snapshot {k} in cycle {at}")
            if got is None:
                continue
            for e in range(32):
                element = unpack_sample_row(got >> (24 * e) & 0xFFFFFF)[0]
                check.expect(element == reference[k][e],
                             f"pass at {c} snapshot {k} element {e} is {element}, expected {reference[k][e]}")
    extra = sorted(set(valid) - expected_valid)
    check.expect(not extra, f"snap_valid in unexpected cycles {extra[:5]}")
    check.expect(len(reads) == len(expected_reads), f"{len(reads)} read cycles, expected {len(expected_reads)}")
    for c, read_set, addr, req in reads:
        check.expect(req == 0xF, f"cycle {c}: rd_req {req:x}")
        check.expect(expected_reads.get(c) == (read_set, addr), f"cycle {c}: read of set {read_set} word {addr}")
    print(f"  passes {sum(1 for c in commands if c[1] == 'pass')} snapshots {len(valid)} read cycles {len(reads)}")
    raise SystemExit(check.finish())


if __name__ == "__main__":
    main()
