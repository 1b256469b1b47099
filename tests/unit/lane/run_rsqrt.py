#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

import lane_ref as ref

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent


def build(build_dir, source):
    out = build_dir / "rsqrt"
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "2",
        "--x-assign", "unique", "--x-initial", "unique",
        "--Mdir", str(out), "-o", "rsqrt_tb", "--top-module", "chest_rsqrt",
        str(source), str(HERE / "rsqrt_tb.cpp"),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return out / "rsqrt_tb"


def schedule(values, rng):
    """Stimulus lines and the expected (cycle, d) of every done."""
    lines = {0: (1, 0, rng.getrandbits(18))}
    starts = []
    cycle = 3
    for d in values:
        # mostly back to back: the next start in the cycle of done
        if rng.random() < 0.1:
            gap = rng.randint(1, 5)
            lines.setdefault(cycle + rng.randrange(gap), (0, 0, rng.getrandbits(18)))
            cycle += gap
        lines[cycle] = (0, 1, d)
        starts.append((cycle, d))
        # the input d is free while the unit works
        lines[cycle + rng.randint(1, ref.LAT_RSQRT - 1)] = (0, 0, rng.getrandbits(18))
        cycle += ref.LAT_RSQRT
    end = cycle + ref.LAT_RSQRT + 4
    return [(at,) + lines[at] for at in sorted(lines)], starts, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=0,
                        help="random inputs plus the corner set in place of all 2^18 inputs")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "unit_lane")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl" / "chest_rsqrt.sv")
    args = parser.parse_args()

    args.build_dir.mkdir(parents=True, exist_ok=True)
    binary = build(args.build_dir, args.rtl)
    rng = random.Random(args.seed)

    if args.random:
        corners = set(range(0, 65))
        corners |= set(range((1 << 17) - 64, 1 << 17))
        corners |= {(1 << 18) - 1, 1 << 17, (1 << 17) + 1}
        # powers of two give exact squares, r * r * d == 2^40
        corners |= {1 << k for k in range(17)}
        values = sorted(corners) + [rng.getrandbits(18) for _ in range(args.random)]
    else:
        values = list(range(1 << 18))
    rng.shuffle(values)

    lines, starts, end = schedule(values, rng)
    stimulus = args.build_dir / f"rsqrt_{args.seed}.stim"
    output = args.build_dir / f"rsqrt_{args.seed}.out"
    with open(stimulus, "w") as f:
        for cycle, rst, start, d in lines:
            f.write(f"{cycle} {rst:x} {start:x} {d:x}\n")
        f.write(f"end {end}\n")
    output.unlink(missing_ok=True)
    subprocess.run([str(binary), str(stimulus), str(output)], check=True)

    done = {}
    last = None
    with open(output) as f:
        for number, text in enumerate(f, 1):
            words = text.split()
            if len(words) == 2 and words[0] == "end":
                last = int(words[1])
            elif len(words) == 2 and last is None:
                done[int(words[0])] = int(words[1], 16)
            else:
                raise SystemExit(f"FAIL: output line {number} unreadable: {text!r}")
    if last is None:
        raise SystemExit("FAIL: simulation output has no end line")

    errors = []
    if last != end:
        errors.append(f"simulation ran {last} cycles of {end}")
    expected_cycles = set()
    for cycle, d in starts:
        at = cycle + ref.LAT_RSQRT
        expected_cycles.add(at)
        want = ref.rsqrt_ref(d)
        if at not in done:
            errors.append(f"d {d:05x}: no done in cycle {at}")
            continue
        r = done[at]
        value = ref.signed(d, 18)
        # the definition itself, besides the reference value
        fits = r <= (1 << 17) - 1 and (value <= 0 or r * r * value <= 1 << 40)
        largest = r == (1 << 17) - 1 or (value > 0 and (r + 1) * (r + 1) * value > 1 << 40)
        if r != want or not fits or not largest:
            errors.append(f"d {d:05x}: r {r:05x}, expected {want:05x}")
    for cycle in sorted(set(done) - expected_cycles):
        errors.append(f"done in cycle {cycle} without a start {ref.LAT_RSQRT} cycles before")

    print(f"seed {args.seed}: {len(starts)} inputs, {len(done)} done pulses, "
          f"latency {ref.LAT_RSQRT}, {len(errors)} mismatches")
    for text in errors[:20]:
        print("  " + text)
    if errors or not starts:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
