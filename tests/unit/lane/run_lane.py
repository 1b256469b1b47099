#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

import lane_ref as ref

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

CORNERS = [-(1 << 17), (1 << 17) - 1, 0, 1, -1]
LIMITS = [(1 << 17) - 1, 1 << 17, -(1 << 17), -(1 << 17) - 1]


def build(build_dir, source):
    out = build_dir / "lane"
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "2",
        "--x-assign", "unique", "--x-initial", "unique",
        "--Mdir", str(out), "-o", "lane_tb", "--top-module", "chest_lane",
        str(source), str(HERE / "lane_tb.cpp"),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return out / "lane_tb"


def random_part(rng):
    pick = rng.random()
    if pick < 0.3:
        return rng.choice(CORNERS)
    width = rng.randint(1, 18)
    return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)


def random_pre(rng):
    width = rng.randint(1, 32)
    value = rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
    if rng.random() < 0.1:
        value = rng.choice([-(1 << 31), (1 << 31) - 1, 0, -1])
    return value


class Generator:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.diag_load = 0x0100
        self.known = set()
        self.last_write = None

    def junk(self):
        rng = self.rng
        return dict(mode=rng.randrange(8), sel=rng.randrange(4), a=rng.getrandbits(36),
                    b=rng.getrandbits(36), conj_a=rng.getrandbits(1), conj_b=rng.getrandbits(1),
                    negate=rng.getrandbits(1), pre=rng.getrandbits(64), shift=rng.randrange(64),
                    diag=rng.getrandbits(1))

    def emit(self, rst, issue, fields):
        self.lines.append(dict(rst=rst, issue=issue, diag_load=self.diag_load, **fields))

    def idle(self, count=1):
        for _ in range(count):
            self.emit(0, 0, self.junk())

    def reset(self, count):
        for _ in range(count):
            self.emit(1, self.rng.getrandbits(1), self.junk())
        self.known.clear()
        self.last_write = None

    def issue(self, op):
        fields = self.junk()
        fields["mode"] = op.mode
        fields["sel"] = op.sel
        if op.mode in (ref.MODE_MAC, ref.MODE_LOADMAC, ref.MODE_RNDPROD):
            fields.update(a=op.a, b=op.b, conj_a=op.conj_a, conj_b=op.conj_b, negate=op.negate)
        if op.mode in (ref.MODE_LOAD, ref.MODE_LOADMAC):
            fields.update(pre=op.pre, shift=op.shift, diag=op.diag)
        self.emit(0, 1, fields)
        if op.mode in (ref.MODE_MAC, ref.MODE_LOAD, ref.MODE_LOADMAC, ref.MODE_CLEAR):
            self.known.add(op.sel)
            self.last_write = op.sel

    def operands(self, op, tie=False):
        rng = self.rng
        op.a = ref.pack18(random_part(rng), random_part(rng))
        op.b = ref.pack18(random_part(rng), random_part(rng))
        if tie:
            # x * 2^11 with x odd sits exactly halfway between two outputs
            odd = rng.randrange(-(1 << 16), 1 << 16) * 2 + 1
            if rng.getrandbits(1):
                op.a = ref.pack18(odd, rng.choice([0, odd]))
            else:
                op.a = ref.pack18(0, odd)
            op.b = rng.choice([ref.pack18(1 << 11, 0), ref.pack18(0, 1 << 11)])
        op.conj_a = rng.getrandbits(1)
        op.conj_b = rng.getrandbits(1)
        op.negate = rng.getrandbits(1)
        return op

    def preload_fields(self, op):
        rng = self.rng
        pre_i = random_pre(rng)
        pre_q = random_pre(rng)
        op.shift = rng.randint(0, 32)
        if rng.random() < 0.1:
            # round tie of RNDACC: low 16 bits 0x8000
            op.shift = 0
            pre_i = (pre_i & ~0xFFFF) | 0x8000
            pre_q = (pre_q & ~0xFFFF) | 0x8000
        op.pre = ref.pack_wide(pre_i, pre_q)
        op.diag = rng.getrandbits(1)
        return op

    def random_op(self):
        rng = self.rng
        pick = rng.random()
        sel = rng.randrange(4)
        if pick < 0.45 and sel in self.known:
            return self.operands(ref.Op(ref.MODE_MAC, sel))
        if pick < 0.52:
            return self.preload_fields(ref.Op(ref.MODE_LOAD, sel))
        if pick < 0.60:
            return self.preload_fields(self.operands(ref.Op(ref.MODE_LOADMAC, sel)))
        if pick < 0.63:
            return ref.Op(ref.MODE_CLEAR, sel)
        if pick < 0.80 and self.last_write is not None:
            # mostly the accumulator written last, to test in-order visibility
            target = self.last_write if rng.random() < 0.7 else sel
            if target in self.known:
                return ref.Op(ref.MODE_RNDACC, target)
        if pick < 0.92:
            return self.operands(ref.Op(ref.MODE_RNDPROD, sel), tie=rng.random() < 0.15)
        if pick < 0.94:
            # issue with mode 0 or the unused code 7 does nothing
            return self.operands(ref.Op(rng.choice([ref.MODE_NOP, 7]), sel))
        return None

    def chain(self):
        rng = self.rng
        sel = rng.randrange(4)
        start = rng.choice([ref.MODE_LOAD, ref.MODE_LOADMAC, ref.MODE_CLEAR])
        op = ref.Op(start, sel)
        if start != ref.MODE_CLEAR:
            self.preload_fields(op)
        if start == ref.MODE_LOADMAC:
            self.operands(op)
        self.issue(op)
        length = min(int(rng.expovariate(1 / 12)), 80)
        for _ in range(length):
            if rng.random() < 0.2:
                other = self.random_op()
                if other is not None:
                    self.issue(other)
            if rng.random() < 0.05:
                self.idle(rng.randint(1, 3))
            self.issue(self.operands(ref.Op(ref.MODE_MAC, sel)))
            if rng.random() < 0.1:
                self.issue(ref.Op(ref.MODE_RNDACC, sel))
        self.issue(ref.Op(ref.MODE_RNDACC, sel))

    def directed(self):
        top = (1 << 17) - 1
        low = -(1 << 17)
        # largest product magnitude, 2^35, through the conjugate
        op = ref.Op(ref.MODE_LOADMAC, 0, a=ref.pack18(low, low), b=ref.pack18(low, low),
                    conj_a=1, pre=0, shift=0)
        self.issue(op)
        self.issue(ref.Op(ref.MODE_RNDACC, 0))
        for conj_a in (0, 1):
            for conj_b in (0, 1):
                for negate in (0, 1):
                    for a in ((low, low), (low, top), (top, low), (top, top), (low, 0), (0, low)):
                        for b in ((low, low), (top, low), (low, top), (0, 1)):
                            op = ref.Op(ref.MODE_RNDPROD, 1, a=ref.pack18(*a), b=ref.pack18(*b),
                                        conj_a=conj_a, conj_b=conj_b, negate=negate)
                            self.issue(op)
                            mac = ref.Op(ref.MODE_MAC, 0, a=op.a, b=op.b, conj_a=conj_a,
                                         conj_b=conj_b, negate=negate)
                            self.issue(mac)
                            self.issue(ref.Op(ref.MODE_RNDACC, 0))
        # preload shifts 0 to 32, each read back the next cycle
        for shift in range(33):
            for pre in ((1, -1), (-(1 << 31), (1 << 31) - 1), (0x12345, -0x54321)):
                op = ref.Op(ref.MODE_LOAD, shift % 4, pre=ref.pack_wide(*pre), shift=shift,
                            diag=shift % 2)
                self.issue(op)
                self.issue(ref.Op(ref.MODE_RNDACC, shift % 4))
        # results on and just past the saturation limits, with and without a round tie
        for value in (top, top + 1, low, low - 1):
            for tie in (0, 0x8000):
                pre_i = value * 2 + (tie >> 15)
                pre_q = -value * 2 - (tie >> 15)
                self.issue(ref.Op(ref.MODE_LOAD, 1, pre=ref.pack_wide(pre_i, pre_q), shift=15))
                self.issue(ref.Op(ref.MODE_RNDACC, 1))
        for value in (top, top + 1, low, low - 1):
            for half in (0, 1):
                # real part (a_i - 2 a_q) 2^11 = (2 value + half) 2^11
                offset = 1 << 15 if value >= 0 else -(1 << 15)
                a_q = -(value >> 1) - offset
                a_i = value + (value & 1) + half - 2 * offset
                a = ref.pack18(a_i, a_q)
                b = ref.pack18(1 << 11, 1 << 12)
                self.issue(ref.Op(ref.MODE_RNDPROD, 2, a=a, b=b))
                self.issue(ref.Op(ref.MODE_RNDPROD, 2, a=a, b=b, conj_a=1, conj_b=1, negate=1))
        # saturation at both ends and a wrap of the 48-bit adder
        for pre in ((1 << 31) - 1, -(1 << 31)):
            self.issue(ref.Op(ref.MODE_LOAD, 2, pre=ref.pack_wide(pre, -pre), shift=16))
            self.issue(ref.Op(ref.MODE_RNDACC, 2))
        self.issue(ref.Op(ref.MODE_LOAD, 3, pre=ref.pack_wide((1 << 31) - 1, -(1 << 31)), shift=16))
        for _ in range(3):
            self.issue(ref.Op(ref.MODE_MAC, 3, a=ref.pack18(low, low), b=ref.pack18(low, low),
                              conj_b=1))
        self.issue(ref.Op(ref.MODE_RNDACC, 3))
        self.idle(8)

    def run(self, cycles):
        rng = self.rng
        self.reset(3)
        for sel in range(4):
            self.issue(ref.Op(ref.MODE_CLEAR, sel))
        self.directed()
        resets = sorted(rng.sample(range(cycles // 4, cycles), 2))
        while len(self.lines) < cycles:
            if resets and len(self.lines) >= resets[0]:
                resets.pop(0)
                self.reset(rng.randint(1, 4))
            pick = rng.random()
            if pick < 0.5:
                self.chain()
            elif pick < 0.97:
                op = self.random_op()
                if op is None:
                    self.idle()
                else:
                    self.issue(op)
            else:
                # diag_load is static while operations are in flight
                self.idle(6)
                self.diag_load = rng.getrandbits(16)
                self.idle(1)
        self.idle(10)


def expected_results(lines):
    lane = ref.Lane()
    results = []
    coverage = {}

    def count(name):
        coverage[name] = coverage.get(name, 0) + 1

    last_mac = None
    for cycle, line in enumerate(lines):
        if line["rst"]:
            lane.acc = [None] * 4
            last_mac = None
        if not line["issue"] or line["rst"]:
            continue
        if any(lines[c]["rst"] for c in range(cycle, min(cycle + ref.LAT_RES, len(lines)))):
            count("dropped by reset")
            continue
        op = ref.Op(line["mode"], line["sel"], line["a"], line["b"], line["conj_a"],
                    line["conj_b"], line["negate"], line["pre"], line["shift"], line["diag"])
        before = list(lane.acc)
        result = lane.apply(op, line["diag_load"])
        if op.mode == ref.MODE_RNDACC:
            for part in lane.acc[op.sel]:
                if part & 0xFFFF == 0x8000:
                    count("RNDACC tie")
        if op.mode == ref.MODE_RNDPROD:
            for part in ref.product(op.a, op.b, op.conj_a, op.conj_b, 0):
                if part & 0xFFF == 0x800:
                    count("RNDPROD tie negative" if part < 0 else "RNDPROD tie")
        if op.mode in (ref.MODE_RNDACC, ref.MODE_RNDPROD):
            if op.mode == ref.MODE_RNDACC:
                rounded = [ref.round_half_up(part, 16) for part in lane.acc[op.sel]]
            else:
                rounded = [ref.round_half_up(part, 12)
                           for part in ref.product(op.a, op.b, op.conj_a, op.conj_b, 0)]
            for value in rounded:
                if value in LIMITS:
                    count(f"mode {op.mode} rounds to {value}")
        count(f"mode {op.mode}")
        if op.mode in (ref.MODE_MAC, ref.MODE_LOADMAC, ref.MODE_RNDPROD):
            count(f"signs {op.conj_a}{op.conj_b}{op.negate}")
            for part in ref.unpack18(op.a) + ref.unpack18(op.b):
                if part in (-(1 << 17), (1 << 17) - 1):
                    count("corner operand")
        if op.mode in (ref.MODE_LOAD, ref.MODE_LOADMAC):
            count(f"shift {op.shift}")
            if op.diag:
                count("diag")
        if op.mode == ref.MODE_RNDACC and last_mac == (cycle - 1, op.sel):
            count("RNDACC the cycle after a MAC into it")
        if op.mode in (ref.MODE_MAC, ref.MODE_LOADMAC) and before[op.sel] != lane.acc[op.sel]:
            last_mac = (cycle, op.sel)
        if result is not None:
            res, exact = result
            for value in ref.unpack18(res):
                if value == (1 << 17) - 1:
                    count(f"mode {op.mode} top")
                elif value == -(1 << 17):
                    count(f"mode {op.mode} bottom")
                else:
                    count(f"mode {op.mode} inside")
            results.append((cycle + ref.LAT_RES, res, exact))
    for name in ["RNDACC the cycle after a MAC into it", "dropped by reset", "diag",
                 "corner operand", "RNDACC tie", "RNDPROD tie", "RNDPROD tie negative"]:
        coverage.setdefault(name, 0)
    for mode in range(8):
        coverage.setdefault(f"mode {mode}", 0)
    for mode in (4, 5):
        for value in LIMITS:
            coverage.setdefault(f"mode {mode} rounds to {value}", 0)
        coverage.setdefault(f"mode {mode} top", 0)
        coverage.setdefault(f"mode {mode} bottom", 0)
        coverage.setdefault(f"mode {mode} inside", 0)
    for signs in range(8):
        coverage.setdefault(f"signs {signs >> 2}{(signs >> 1) & 1}{signs & 1}", 0)
    for shift in range(33):
        coverage.setdefault(f"shift {shift}", 0)
    return results, coverage


def write_stimulus(path, lines):
    with open(path, "w") as f:
        for line in lines:
            f.write("%x %x %x %x %x %x %x %x %x %x %x %x %x\n" % (
                line["rst"], line["issue"], line["mode"], line["sel"], line["a"], line["b"],
                line["conj_a"], line["conj_b"], line["negate"], line["pre"], line["shift"],
                line["diag"], line["diag_load"]))


def read_output(path):
    results = []
    end = None
    with open(path) as f:
        for number, text in enumerate(f, 1):
            words = text.split()
            if len(words) == 2 and words[0] == "end":
                end = int(words[1])
            elif len(words) == 3 and end is None:
                results.append((int(words[0]), int(words[1], 16), int(words[2], 16)))
            else:
                raise SystemExit(f"FAIL: output line {number} unreadable: {text!r}")
    if end is None:
        raise SystemExit("FAIL: simulation output has no end line")
    return results, end


def compare(expected, actual):
    errors = []
    got = {cycle: (res, exact) for cycle, res, exact in actual}
    want = {cycle: (res, exact) for cycle, res, exact in expected}
    for cycle in sorted(set(got) | set(want)):
        if cycle not in got:
            errors.append(f"cycle {cycle}: no res_valid, expected res {want[cycle][0]:09x}")
        elif cycle not in want:
            errors.append(f"cycle {cycle}: unexpected res_valid, res {got[cycle][0]:09x}")
        else:
            res, exact = want[cycle]
            if got[cycle][0] != res or (exact is not None and got[cycle][1] != exact):
                text = f"cycle {cycle}: res {got[cycle][0]:09x} expected {res:09x}"
                if exact is not None:
                    text += f", res_exact {got[cycle][1]:016x} expected {exact:016x}"
                errors.append(text)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "unit_lane")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl" / "chest_lane.sv")
    args = parser.parse_args()

    args.build_dir.mkdir(parents=True, exist_ok=True)
    binary = build(args.build_dir, args.rtl)

    generator = Generator(random.Random(args.seed))
    generator.run(args.cycles)
    expected, coverage = expected_results(generator.lines)

    stimulus = args.build_dir / f"lane_{args.seed}.stim"
    output = args.build_dir / f"lane_{args.seed}.out"
    write_stimulus(stimulus, generator.lines)
    output.unlink(missing_ok=True)
    subprocess.run([str(binary), str(stimulus), str(output)], check=True)
    actual, end = read_output(output)

    errors = compare(expected, actual)
    if end != len(generator.lines):
        errors.append(f"simulation ran {end} cycles of {len(generator.lines)}")
    empty = sorted(name for name, hits in coverage.items() if hits == 0)
    for name in sorted(coverage):
        print(f"  {name:40s} {coverage[name]}")
    print(f"seed {args.seed}: {len(generator.lines)} cycles, {len(expected)} results expected, "
          f"{len(actual)} seen, {len(errors)} mismatches")
    for text in errors[:20]:
        print("  " + text)
    if empty:
        print("uncovered: " + ", ".join(empty))
    if errors or empty or not expected:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
