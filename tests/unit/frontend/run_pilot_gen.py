#!/usr/bin/env python3
import argparse
import random

import frontend_sim as sim
from chest_model import lfsr_bits

# one-hot code of a symbol: bit 2 b0 + b1, with I = 1 - 2 b0 and Q = 1 - 2 b1
POINTS = {0x1: (1, 1), 0x2: (1, -1), 0x4: (-1, 1), 0x8: (-1, -1)}
WINDOW = 128


class PilotModel:
    """Symbols p(m) = (1 - 2 b(2m), 1 - 2 b(2m + 1)) of the seed's bit
    sequence; the window shows the 128 symbols from the position at which it
    opens, and zero outside it."""

    def __init__(self):
        self.bits = None
        self.position = 0
        self.window = False
        self.current = None
        self.history = [None] * 7
        self.first = 0

    def symbol(self, m):
        return (1 - 2 * self.bits[2 * m], 1 - 2 * self.bits[2 * m + 1])

    def outputs(self):
        return [self.current] + list(self.history), self.first

    def apply(self, rst, load, seed, skip, advance, opening, step, close):
        if rst:
            self.first = 0
            self.window = False
        if load:
            self.bits = lfsr_bits(seed, 1024)
            self.position = 0
            self.window = False
            self.current = None
            self.history = [None] * 7
            self.first = 0
        elif advance:
            self.position += 8
            if opening:
                self.window = True
                self.current = self.symbol(self.position)
                self.first = 1
        elif skip:
            self.position += 1
        elif step:
            self.history = [self.current] + self.history[:-1]
            self.first = (self.first << 1) & 0xFF
            self.position += 1
            if self.window and not close:
                self.current = self.symbol(self.position)
            else:
                self.current = None
            if close:
                self.window = False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    rows = []

    def row(rst=0, load=0, seed=None, skip=0, advance=0, opening=0, step=0, close=0):
        rows.append((rst, load, rng.getrandbits(23) if seed is None else seed, skip, advance, opening, step, close))

    for _ in range(3):
        row(rst=1)

    # each seed: load, single and eightfold steps as the correlator gives them
    # for each delay, with random idle cycles, then the window of 128 symbols
    # consumed with random stalls and some steps past it; every other load
    # comes with the last step of the window before
    seeds = [0, 1, 0x7FFFFF, 0x400000, 1 << 17] + [rng.getrandbits(23) for _ in range(7)]
    for number, seed in enumerate(seeds):
        delay = number % 8
        overlap = number % 2 == 1 and rows[-1][6]
        if overlap:
            rows[-1] = rows[-1][:1] + (1, seed) + rows[-1][3:]
        else:
            row(load=1, seed=seed)
        for _ in range(8 - delay):
            row(skip=1)
            if rng.random() < 0.2:
                row()
        for count in range(15):
            row(advance=1, opening=int(count == 14))
            if rng.random() < 0.2:
                row()
        steps = WINDOW + rng.randint(0, 10)
        for count in range(steps):
            while rng.random() < 0.15:
                row()
            row(step=1, close=int(count == WINDOW - 1))
    row()

    model = PilotModel()
    expected = []
    for values in rows:
        expected.append(model.outputs())
        model.apply(*values)

    binary = sim.build("tb_pilot_gen", ["chest_pilot_gen.sv"])
    work = sim.BUILD / "pilot_gen"
    work.mkdir(parents=True, exist_ok=True)
    lines = ["{:x} {:x} {:06x} {:x} {:x} {:x} {:x} {:x}".format(*values) for values in rows]
    (work / "stimulus.txt").write_text("\n".join(lines) + "\n")
    sim.simulate(binary, args.seed, stimulus=work / "stimulus.txt", log=work / "log.txt")
    observed = (work / "log.txt").read_text().splitlines()

    check = sim.Checker("pilot_gen")
    check.expect(len(observed) == len(expected), f"{len(observed)} log lines for {len(expected)} cycles")
    for cycle, (line, (entries, first)) in enumerate(zip(observed, expected)):
        if cycle < 4:
            continue
        symbols, got_first = (int(field, 16) for field in line.split())
        check.expect(got_first == first, f"cycle {cycle}: symbol_first {got_first:02x}, expected {first:02x}")
        for d, want in enumerate(entries):
            code = symbols >> (4 * d) & 0xF
            got = POINTS.get(code) if code else None
            check.expect(got == want, f"cycle {cycle}: entry {d} is {got} (code {code:x}), expected {want}")
    print(f"  cycles {len(observed)} windows {sum(values[5] for values in rows)}")
    raise SystemExit(check.finish())


if __name__ == "__main__":
    main()
