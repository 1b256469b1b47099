#!/usr/bin/env python3
import argparse
import random

import frontend_sim as sim
from capture_ref import FULL, CaptureModel


class Stimulus:
    """Builds the pin stimulus cycle by cycle while stepping the model, so that
    releases are given only to full sets and the expected outputs are known."""

    def __init__(self, rng):
        self.rng = rng
        self.model = CaptureModel()
        self.lines = []
        self.expected = []
        self.pending = 0
        self.marks = []

    def cycle(self, rst=0, valid=0, preamble=None, data=None):
        if preamble is None:
            preamble = self.rng.getrandbits(1)
        if data is None:
            data = self.rng.getrandbits(96)
        release = self.pending
        self.pending = 0
        self.expected.append(self.model.step(rst, valid, preamble, data, release))
        self.lines.append(f"{rst:x} {valid:x} {preamble:x} {data:024x} {release:x}")
        return len(self.lines) - 1

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def reset(self, count, valid=None, preamble=None):
        for _ in range(count):
            self.cycle(rst=1, valid=self.rng.getrandbits(1) if valid is None else valid, preamble=preamble)

    def gap(self, count):
        for _ in range(count):
            self.cycle(valid=0)

    def run(self, length, gap_chance=0.0, end=True):
        first = None
        for _ in range(length):
            while self.rng.random() < gap_chance:
                self.cycle(valid=0)
            index = self.cycle(valid=1, preamble=1)
            if first is None:
                first = index
        if end:
            self.cycle(valid=1, preamble=0)
        return first

    def release(self, p):
        self.pending |= 1 << p

    def release_full(self, delay=0):
        self.idle(delay)
        for p in range(2):
            if self.model.sets[p] == FULL:
                self.release(p)
        self.idle(1)

    def mark(self, cycle, claim):
        self.marks.append((cycle, claim))


def scenarios(stim, rng):
    stim.reset(3)
    stim.idle(4)

    # normal, then gapped
    stim.run(256)
    stim.release_full(6)
    stim.run(256, gap_chance=0.3)
    stim.release_full(3)

    # short of 255, long of 257
    stim.run(255)
    stim.idle(3)
    stim.run(257)
    stim.release_full(2)

    # start while both sets are busy
    stim.run(256)
    stim.run(256)
    stim.mark(stim.run(256), claim=False)
    stim.release_full(5)

    # a set released during a dropped run is not claimed by it
    stim.run(256)
    stim.run(256)
    first = stim.run(60, end=False)
    stim.mark(first, claim=False)
    stim.release(0)
    stim.run(300, gap_chance=0.1)
    stim.mark(stim.run(256), claim=True)
    stim.release_full(4)

    # release swept across the first sample of a run: the run claims the
    # set when its first sample is at the pins in the release cycle or later
    for offset in range(-3, 4):
        stim.run(256)
        stim.run(256)
        stim.idle(5)
        if offset < 0:
            first = stim.cycle(valid=1, preamble=1)
            for _ in range(-offset - 1):
                stim.cycle(valid=1, preamble=1)
            stim.release(0)
            stim.run(256 + offset)
        else:
            stim.release(0)
            stim.idle(offset)
            first = stim.run(256)
        stim.mark(first, claim=offset >= 0)
        stim.release_full(3)

    # marker high at the release of reset: the first sample after reset starts
    # a run, which here ends short
    stim.run(120, end=False)
    stim.reset(6, valid=1, preamble=1)
    stim.mark(stim.run(80), claim=True)
    stim.idle(3)

    # a run whose first sample is in the first cycle after reset
    stim.run(30, end=False)
    stim.reset(2, valid=1, preamble=0)
    stim.mark(stim.run(256), claim=True)
    stim.release_full(2)

    # reset with both sets full frees them
    stim.run(256)
    stim.run(256)
    stim.reset(1)
    stim.mark(stim.run(256), claim=True)
    stim.release_full(2)

    # random traffic with random releases and the odd reset
    for _ in range(60):
        pick = rng.random()
        if pick < 0.15:
            length = rng.randint(0, 12)
        elif pick < 0.4:
            length = rng.randint(250, 262)
        else:
            length = 256
        stim.run(length, gap_chance=rng.choice([0.0, 0.05, 0.5]))
        stim.gap(rng.randint(0, 4))
        for p in range(2):
            if stim.model.sets[p] == FULL and rng.random() < 0.5:
                stim.release(p)
        if rng.random() < 0.03:
            stim.reset(rng.randint(1, 3))
        stim.idle(rng.randint(0, 3))
    stim.idle(4)


def parse(line):
    fields = line.split()
    return dict(cycle=int(fields[0]), we=int(fields[1]), set=int(fields[2]), addr=int(fields[3], 16),
                data=int(fields[4], 16), claim=int(fields[5]), claim_set=int(fields[6]), done=int(fields[7]),
                done_set=int(fields[8]), busy=[int(fields[9][1]), int(fields[9][0])], dropped=int(fields[10]),
                short=int(fields[11]), long=int(fields[12]))


def check(stim, log_lines):
    check = sim.Checker("capture")
    observed = [parse(line) for line in log_lines]
    check.expect(len(observed) == len(stim.expected), f"{len(observed)} log lines for {len(stim.expected)} cycles")
    start = 1
    buffers = [[None] * 256 for _ in range(2)]
    completed = []
    for cycle in range(start, min(len(observed), len(stim.expected))):
        seen = observed[cycle]
        want = stim.expected[cycle]
        for key in ("we", "claim", "done", "dropped", "short", "long", "busy"):
            check.expect(seen[key] == want[key], f"cycle {cycle} {key} {seen[key]} expected {want[key]}")
        if want["we"] and seen["we"]:
            for key in ("set", "addr", "data"):
                check.expect(seen[key] == want[key], f"cycle {cycle} write {key} {seen[key]:x} expected {want[key]:x}")
        if want["claim"] and seen["claim"]:
            check.expect(seen["claim_set"] == want["claim_set"], f"cycle {cycle} claim_set")
        if want["done"] and seen["done"]:
            check.expect(seen["done_set"] == want["done_set"], f"cycle {cycle} done_set")
        if seen["we"]:
            buffers[seen["set"]][seen["addr"]] = seen["data"]
        if seen["done"]:
            completed.append((seen["done_set"], list(buffers[seen["done_set"]])))
            buffers[seen["done_set"]] = [None] * 256

    # every completed set holds exactly the 256 samples of its run
    check.expect(len(completed) == len(stim.model.completed),
                 f"{len(completed)} sets completed, expected {len(stim.model.completed)}")
    for number, (got, want) in enumerate(zip(completed, stim.model.completed)):
        check.expect(got[0] == want[0], f"completion {number} in set {got[0]}, expected {want[0]}")
        check.expect(got[1] == want[1], f"completion {number}: buffer contents differ from the run's samples")

    # the rule cases, read straight from the outputs two cycles after the
    # run's first sample
    for cycle, claim in stim.marks:
        seen = observed[cycle + 2]
        if claim:
            check.expect(seen["claim"] == 1 and seen["we"] == 1 and seen["addr"] == 0, f"run at cycle {cycle} not claimed")
        else:
            check.expect(seen["dropped"] == 1 and seen["claim"] == 0, f"run at cycle {cycle} not dropped")

    counts = {key: sum(line[key] for line in observed) for key in ("claim", "done", "dropped", "short", "long")}
    print("  cycles {} claims {claim} completions {done} dropped {dropped} short {short} long {long}".format(
        len(observed), **counts))
    return check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    stim = Stimulus(rng)
    scenarios(stim, rng)

    binary = sim.build("tb_capture", ["chest_capture.sv"])
    work = sim.BUILD / "capture"
    work.mkdir(parents=True, exist_ok=True)
    stimulus_path = work / "stimulus.txt"
    log_path = work / "log.txt"
    stimulus_path.write_text("\n".join(stim.lines) + "\n")
    sim.simulate(binary, args.seed, stimulus=stimulus_path, log=log_path)
    result = check(stim, log_path.read_text().splitlines())
    raise SystemExit(result.finish())


if __name__ == "__main__":
    main()
