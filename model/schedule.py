#!/usr/bin/env python3
"""Cycle-level schedule model of the anglesite_chest engine.

Builds the engine's schedule of one update for a lane count, holds every
single-port macro, lane, crossbar channel and capture register to one use a
cycle, executes the schedule on integer data through the crossbar registers
and the lane pipeline, and compares the factor and the weights with the
reference model.
"""

import argparse
import math
import os
import random
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chest_model as model

COMMAND = "python3 model/schedule.py"

SIZE = 32
ELEMENTS = SIZE * (SIZE + 1) // 2
SNAPSHOTS = 128

# datapath latencies
LAT_RES = 6
LAT_RSQRT = 18
READ_LAT = 3
WRITE_LAT = 2
COV_PASS = SNAPSHOTS + 1

# neighbours' latencies
SNAP_LAT = 3
PRIME_READS = 7
CORR_CYCLES = 1277
CORR_LAG = 3
START_LAT = 5
OUTPUT_CYCLES = 130

# factor chain frame: slot of each lane n % 4 in the frame of column c
FRAME = 13
OWN_WRITE_SLOTS = (2, 3, 4, 5)
PRELOAD_READ_SLOTS = ((4, 5, 6, 7), (6, 7, 8, 0), (6, 7, 8, 0))
HOLD_READ_SLOTS = (0, 1, 2, 3)
DEFER_L2_WRITE_SLOTS = (8, 9, 10, 11)
DEFER_L3_WRITE_SLOTS = (9, 10, 11, 12)
DEFER_RNDPROD_SLOT = 4
FIRST_LOAD3_SLOT = 1
UPDATE_LAG = 3
CLOSE_LAG = 13

# substitution chain: a row every 13 cycles, right-hand side t at offset ROW_OFFSET[t]
ROW = 13
ROW_OFFSET = (0, 3, 5, 8)
R_READ_SLOT = 2
CHAIN_READ_SLOT = 4
NEXT_READ_SLOTS = (0, 2, 3, 8)
UPDATE_GAP = 30

COV_BANKS = ["cov%d" % b for b in range(8)]
MACROS = COV_BANKS + ["taps", "sub"]


class ScheduleError(Exception):
    pass


def cov_word(hi, lo):
    """Bank and word of lower-triangle element (hi, lo)."""
    return "cov%d" % ((hi // 4 - lo // 4) % 8), 16 * (lo // 4) + 4 * (hi % 4) + (lo % 4)


def pivot_word(j):
    return "cov0", 16 * (j // 4) + 5 * (j % 4)


def channel_a(lane):
    return "A%d" % (lane // 4)


# schedule

class Schedule:
    """Events by cycle, with one use a cycle of each macro, lane, channel and register."""

    def __init__(self, lanes, lat_rsqrt):
        self.lanes = lanes
        self.lat_rsqrt = lat_rsqrt
        self.events = defaultdict(list)
        self.macro_use = defaultdict(dict)
        self.lane_use = defaultdict(dict)
        self.channel_use = defaultdict(dict)
        self.capture_use = defaultdict(dict)
        self.marks = {}
        self.phase = None
        self.phase_access = defaultdict(lambda: defaultdict(int))
        self.broadcast = {}
        self.stall = 0
        self.phase_ops = defaultdict(lambda: defaultdict(int))
        self.forward = {}

    def claim(self, table, key, cycle, what):
        if cycle in table[key]:
            raise ScheduleError("%s twice in cycle %d: %s and %s" % (key, cycle, table[key][cycle], what))
        table[key][cycle] = what

    def add(self, cycle, kind, item):
        if cycle < 0:
            raise ScheduleError("event before the update: %s %s" % (kind, item))
        self.events[cycle].append((kind, item))

    def read(self, cycle, macro, word, channel, expect):
        self.claim(self.macro_use, macro, cycle, ("read", word, expect))
        self.claim(self.channel_use, channel, cycle + READ_LAT, (macro, word))
        self.phase_access[self.phase][macro] += 1
        self.add(cycle, "read", (macro, word, channel, expect))

    def write(self, cycle, macro, word, source, expect):
        self.claim(self.macro_use, macro, cycle, ("write", word, expect))
        if source[0] == "rsqrt":
            channel = "Wr"
        else:
            lane = source[1] if source[0] != "reg" else int(source[1][len("wb_hold"):])
            channel = "W%d" % (lane // 4)
        self.claim(self.channel_use, channel, cycle - WRITE_LAT, (macro, word))
        self.phase_access[self.phase][macro] += 1
        self.add(cycle, "write", (macro, word, source, expect))

    def capture(self, cycle, register, source, expect):
        self.claim(self.capture_use, register, cycle, expect)
        if register.startswith("pivblk"):
            # the pivot block register takes one r and one L entry a cycle
            self.claim(self.capture_use, register[:len("pivblk_r")], cycle, register)
            if source[0] == "res":
                self.share(self.forward, cycle, source[1])
        self.add(cycle, "capture", (register, source, expect))

    def op(self, cycle, lane, mode, acc, **fields):
        self.claim(self.lane_use, lane, cycle, (mode, acc, fields.get("acc_tag")))
        self.phase_ops[self.phase][mode] += 1
        b = fields.get("b")
        if b is not None and b[0] != ("reg", "xb%d" % lane):
            # every lane but the covariance's takes b from one broadcast bus
            self.share(self.broadcast, cycle, b)
            if b[0][0] == "res":
                self.share(self.forward, cycle, b[0][1])
        fields.update(lane=lane, mode=mode, acc=acc)
        self.add(cycle, "op", fields)

    def share(self, table, cycle, value):
        shared = table.setdefault(cycle, value)
        if shared != value:
            raise ScheduleError("shared bus in cycle %d: %s and %s" % (cycle, shared, value))

    def rsqrt(self, cycle, source, expect, result):
        self.add(cycle, "rsqrt", (source, expect, result))

    def snap(self, cycle, k):
        self.add(cycle, "snap", k)

    def mark(self, name, cycle):
        self.marks[name] = cycle

    def last_cycle(self):
        return max(self.events)


def element_order():
    """Lower-triangle elements in lag order, with the snapshot elements that feed them.

    Element (lag, m) multiplies a = x[(m + lag) mod 32] by b = x[m]. Without the
    wrap it is R[m + lag][m] = sum a conj(b); with it, a is the column element and
    R[m][m + lag - 32] = sum conj(a) b. Lags 1 to 15 cover lags 32 - lag with the
    wrap, and lag 16 needs only m = 0 to 15.
    """
    order = []
    for lag in range(SIZE // 2 + 1):
        for m in range(SIZE // 2 if lag == SIZE // 2 else SIZE):
            a = (m + lag) % SIZE
            if m + lag < SIZE:
                order.append((a, m, a, m, False))
            else:
                order.append((m, a, a, m, True))
    return order


# covariance

def build_covariance(s, start):
    lanes = s.lanes
    elements = element_order()
    passes = math.ceil(ELEMENTS / lanes)
    s.phase = "covariance"
    s.mark("prime", start)
    first_pass = start + PRIME_READS
    last_write = start
    for p in range(passes):
        pass_start = first_pass + COV_PASS * p
        first_mac = pass_start + SNAP_LAT + 1
        for k in range(SNAPSHOTS):
            s.snap(pass_start + SNAP_LAT + k, k)
        for n in range(lanes):
            e = p * lanes + n
            if e >= ELEMENTS:
                continue
            i, j, a, b, wrapped = elements[e]
            acc = p % 2
            for k in range(SNAPSHOTS):
                cycle = first_mac + k
                s.capture(cycle - 1, "xa%d" % n, ("snap", a), ("x", k, a))
                s.capture(cycle - 1, "xb%d" % n, ("snap", b), ("x", k, b))
                fields = dict(a=(("reg", "xa%d" % n), ("x", k, a)), b=(("reg", "xb%d" % n), ("x", k, b)),
                              conj_a=wrapped, conj_b=not wrapped, acc_tag=("R", i, j))
                if k == 0:
                    s.op(cycle, n, "LOADMAC", acc, pre=(("zero",), ("zero",)), shift=0, diag=False, **fields)
                else:
                    s.op(cycle, n, "MAC", acc, **fields)
            done = first_mac + SNAPSHOTS
            s.op(done, n, "RNDACC", acc, acc_tag=("R", i, j), count=SNAPSHOTS, result=("R", i, j))
            bank, word = cov_word(i, j)
            write = done + LAT_RES + WRITE_LAT + n
            s.write(write, bank, word, ("exact", n), ("R", i, j))
            last_write = max(last_write, write)
        if p == passes - 1:
            s.mark("corr_start", pass_start + SNAPSHOTS)
    s.mark("covariance_end", last_write)
    return last_write + 1


# factor

class Group:
    """Rows first .. first + count - 1 of block column J, row first + n on lane n."""

    def __init__(self, block, first, count):
        self.J = block
        self.first = first
        self.count = count

    def row(self, n):
        return self.first + n

    def pivot(self, n):
        return self.row(n) // 4 == self.J

    def needs(self, n, c):
        return not self.pivot(n) or self.row(n) % 4 >= c

    def diagonal(self, n, c):
        return self.pivot(n) and self.row(n) % 4 == c

    def produces(self, n, c):
        return self.needs(n, c) and not self.diagonal(n, c)

    def pivot_lane(self, c):
        n = 4 * self.J + c - self.first
        return n if 0 <= n < self.count else None

    def column(self, c):
        return 4 * self.J + c

    def frame_length(self, c, lat_rsqrt):
        if self.pivot_lane(c) is not None and any(self.produces(n, c) for n in range(self.count)):
            return FRAME + lat_rsqrt
        return FRAME


def factor_groups(lanes):
    groups = []
    for block in range(8):
        first = 4 * block
        while first < SIZE:
            count = min(lanes, SIZE - first)
            groups.append(Group(block, first, count))
            first += count
    return groups


def preload_read(s, group, n, c, read_cycle, channel):
    i = group.row(n)
    j = group.column(c)
    bank, word = cov_word(i, j)
    s.read(read_cycle, bank, word, channel, ("R", i, j))


def build_factor(s, start):
    lanes = s.lanes
    lat = s.lat_rsqrt
    s.phase = "factor"
    s.mark("factor_start", start)
    groups = factor_groups(lanes)

    # first group: a preload window of 16 cycles
    first = groups[0]
    for c in range(4):
        for n in range(first.count):
            if not first.needs(n, c):
                continue
            cycle = start + 4 * c + n % 4
            preload_read(s, first, n, c, cycle, channel_a(n))
            i, j = first.row(n), first.column(c)
            s.op(cycle + READ_LAT, n, "LOAD", c, pre=(("chan", channel_a(n)), ("R", i, j)), shift="eA",
                 diag=i == j, acc_tag=("acc", i, j))
    r0 = start + 16 + READ_LAT

    previous = None
    previous_frames = None
    r3_capture = {}
    for index, group in enumerate(groups):
        J = group.J
        periods = 4 * J
        following = groups[index + 1] if index + 1 < len(groups) else None
        closing = following is None or following.J != J

        if index > 0:
            if previous_closing:
                nominal = previous_frames[4] + CLOSE_LAG + 4 * periods - 3
            elif periods:
                nominal = previous_frames[3] + UPDATE_LAG + 4 * periods - 3
            else:
                nominal = previous_frames[3] + 2
            r0 = nominal
            if not previous_closing and any(previous.produces(n, 3) for n in range(previous.count)):
                ready = r3_capture.get(previous.J)
                if ready is not None:
                    r0 = max(r0, ready + 1 - DEFER_RNDPROD_SLOT)
            s.stall += r0 - nominal
            if periods:
                build_factor_update(s, group, r0 + 3 - 4 * periods, r0)
            else:
                for n in range(group.count):
                    if group.needs(n, 3):
                        i, j = group.row(n), group.column(3)
                        s.op(r0 + FIRST_LOAD3_SLOT, n, "LOAD", 3, pre=(("reg", "pre_hold%d" % n), ("R", i, j)), shift="eA",
                             diag=i == j, acc_tag=("acc", i, j))

        frames = [r0]
        for c in range(4 if closing else 3):
            frames.append(frames[-1] + group.frame_length(c, lat))
        build_factor_chain(s, group, frames, following, closing, r3_capture)
        if previous is not None and not previous_closing:
            build_factor_deferred(s, previous, frames[0], frames[1])
        previous = group
        previous_frames = frames
        previous_closing = closing

    end = s.last_cycle()
    s.mark("factor_end", end)
    return end + 1


def build_factor_update(s, group, u0, r0):
    """Block column J's update over k < 4J, one period of four cycles for each k."""
    J = group.J
    periods = 4 * J
    for m in range(periods):
        k = m
        for p in range(4):
            access = u0 + 4 * m + p - 4 - READ_LAT
            pivot_row = group.column(p)
            bank, word = cov_word(pivot_row, k)
            s.read(access, bank, word, "B", ("L", pivot_row, k))
            s.capture(access + READ_LAT, "pivcol%d" % p, ("chan", "B"), ("L", pivot_row, k))
            for n in range(group.count):
                if n % 4 != p or group.pivot(n):
                    continue
                i = group.row(n)
                bank, word = cov_word(i, k)
                s.read(access, bank, word, channel_a(n), ("L", i, k))
                s.capture(access + READ_LAT, "a_next%d" % n, ("chan", channel_a(n)), ("L", i, k))

            if m < periods - 1:
                cycle = u0 + 4 * m + p
            else:
                cycle = r0 - 1 if p == 0 else r0 + p
            for n in range(group.count):
                i = group.row(n)
                j = group.column(p)
                if group.pivot(n):
                    q = i % 4
                    if p > q:
                        continue
                    a = (("reg", "pivcol%d" % q), ("L", i, k))
                else:
                    if p == 0:
                        a = (("reg", "a_next%d" % n), ("L", i, k))
                        s.capture(cycle, "a_hold%d" % n, ("reg", "a_next%d" % n), ("L", i, k))
                    else:
                        a = (("reg", "a_hold%d" % n), ("L", i, k))
                b = (("reg", "pivcol%d" % p), ("L", j, k))
                fields = dict(a=a, b=b, conj_b=True, negate=True, acc_tag=("acc", i, j))
                if m == 0 and p == 3:
                    s.op(cycle, n, "LOADMAC", p, pre=(("reg", "pre_hold%d" % n), ("R", i, j)), shift="eA",
                         diag=i == j, **fields)
                else:
                    s.op(cycle, n, "MAC", p, **fields)


def build_factor_chain(s, group, frames, following, closing, r3_capture):
    lat = s.lat_rsqrt
    J = group.J
    for c in range(4):
        base = frames[c]
        j = group.column(c)
        for n in range(group.count):
            if group.needs(n, c):
                i = group.row(n)
                s.op(base, n, "RNDACC", c, acc_tag=("acc", i, j), count=j, result=("t", i, j))

        pivot = group.pivot_lane(c)
        if pivot is not None:
            done = base + 6 + lat
            s.rsqrt(base + 6, ("res", pivot), ("t", j, j), ("r", j))
            s.capture(done, "pivblk_r%d" % c, ("rsqrt",), ("r", j))
            bank, word = pivot_word(j)
            s.write(done + WRITE_LAT, bank, word, ("rsqrt",), ("r", j))
            if c == 3:
                r3_capture[J] = done

        if c == 3 and not closing:
            for n in range(group.count):
                if group.produces(n, 2):
                    s.capture(base, "wb_hold%d" % n, ("res", n), ("L", group.row(n), group.column(2)))
            continue

        length = frames[c + 1] - base
        producers = [n for n in range(group.count) if group.produces(n, c)]
        if length > FRAME:
            rndprod = base + 6 + lat
            b = (("rsqrt",), ("r", j))
        else:
            rndprod = base + 6
            b = (("reg", "pivblk_r%d" % c), ("r", j))
        for n in producers:
            i = group.row(n)
            a = (("res", n), ("t", i, j))
            if length > FRAME:
                # the deferred product of the previous group overwrites t in frame 0
                s.capture(base + LAT_RES, "a_hold%d" % n, ("res", n), ("t", i, j))
                a = (("reg", "a_hold%d" % n), ("t", i, j))
            s.op(rndprod, n, "RNDPROD", 0, a=a, b=b, result=("L", i, j))

        for c2 in range(c + 1, 4):
            cycle = base + length - 1 if c2 == c + 1 else base + length + c2 - c - 1
            j2 = group.column(c2)
            source = group.pivot_lane(c2)
            if source is not None:
                b = (("res", source), ("L", j2, j))
                s.capture(cycle, "pivblk_L%d%d" % (c2, c), ("res", source), ("L", j2, j))
            else:
                b = (("reg", "pivblk_L%d%d" % (c2, c)), ("L", j2, j))
            for n in producers:
                if group.needs(n, c2):
                    i = group.row(n)
                    s.op(cycle, n, "MAC", c2, a=(("res", n), ("L", i, j)), b=b, conj_b=True, negate=True,
                         acc_tag=("acc", i, j2))

        if c < 2 or closing:
            for n in producers:
                i = group.row(n)
                bank, word = cov_word(i, j)
                s.write(frames[c + 1] + OWN_WRITE_SLOTS[n % 4], bank, word, ("res", n), ("L", i, j))

        if following is not None and c < 3:
            for n in range(following.count):
                if not following.needs(n, c):
                    continue
                i, j_next = following.row(n), following.column(c)
                read = base + PRELOAD_READ_SLOTS[c][n % 4]
                preload_read(s, following, n, c, read, channel_a(n))
                s.op(read + READ_LAT, n, "LOAD", c, pre=(("chan", channel_a(n)), ("R", i, j_next)), shift="eA",
                     diag=i == j_next, acc_tag=("acc", i, j_next))
            if c == 0:
                for n in range(following.count):
                    if not following.needs(n, 3):
                        continue
                    i, j_next = following.row(n), following.column(3)
                    read = base + HOLD_READ_SLOTS[n % 4]
                    preload_read(s, following, n, 3, read, channel_a(n))
                    s.capture(read + READ_LAT, "pre_hold%d" % n, ("chan", channel_a(n)), ("R", i, j_next))


def build_factor_deferred(s, group, frame0, frame1):
    """The previous group's column 2 writes and its column 3, in the next group's first two frames."""
    for n in range(group.count):
        i = group.row(n)
        if group.produces(n, 2):
            j = group.column(2)
            bank, word = cov_word(i, j)
            s.write(frame0 + DEFER_L2_WRITE_SLOTS[n % 4], bank, word, ("reg", "wb_hold%d" % n), ("L", i, j))
        if group.produces(n, 3):
            j = group.column(3)
            cycle = frame0 + DEFER_RNDPROD_SLOT
            s.op(cycle, n, "RNDPROD", 0, a=(("res", n), ("t", i, j)), b=(("reg", "pivblk_r3"), ("r", j)),
                 result=("L", i, j))
            s.capture(cycle + LAT_RES, "wb_hold%d" % n, ("res", n), ("L", i, j))
            bank, word = cov_word(i, j)
            s.write(frame1 + DEFER_L3_WRITE_SLOTS[n % 4], bank, word, ("reg", "wb_hold%d" % n), ("L", i, j))


# substitution

def build_substitution(s, start, forward, half):
    lanes = s.lanes
    s.phase = "forward" if forward else "back"
    s.mark(s.phase + "_start", start)
    rows = list(range(SIZE)) if forward else list(range(SIZE - 1, -1, -1))
    groups = [rows[a:a + lanes] for a in range(0, SIZE, lanes)]
    solved = []
    last_row = None
    for index, group in enumerate(groups):
        count = len(group)
        if index == 0:
            for step in range(4 * count):
                n, t = divmod(step, 4)
                substitution_preload(s, start + step, n, t, group[n], forward, half)
            row0 = max(start + 4, start + 4 * count - CHAIN_READ_SLOT)
        else:
            u0 = last_row + UPDATE_GAP
            periods = len(solved)
            row0 = u0 + 4 * (periods - 1) + 1
            build_substitution_update(s, group, solved, u0, row0, forward, half)
        following = groups[index + 1] if index + 1 < len(groups) else None
        build_substitution_chain(s, group, row0, following, forward, half)
        last_row = row0 + ROW * (count - 1)
        solved += group
    end = s.last_cycle()
    s.mark(s.phase + "_end", end)
    return end + 1


def l_operand(i, k, forward):
    hi, lo = (i, k) if forward else (k, i)
    bank, word = cov_word(hi, lo)
    return bank, word, ("L", hi, lo)


def substitution_preload(s, read, n, t, i, forward, half):
    if forward:
        s_stream, lag = i // 8, 7 - i % 8
        s.read(read, "taps", model.tap_address(t, s_stream, lag), channel_a(n), ("h", t, s_stream, lag))
        pre = (("chan", channel_a(n)), ("h", t, s_stream, lag))
        shift = "eB"
    else:
        s.read(read, "sub", model.sub_address(half, t, i), channel_a(n), ("y", t, i))
        pre = (("chan", channel_a(n)), ("y", t, i))
        shift = 16
    s.op(read + READ_LAT, n, "LOAD", t, pre=pre, shift=shift, diag=False, acc_tag=("s", forward, t, i))


def build_substitution_update(s, group, solved, u0, row0, forward, half):
    periods = len(solved)
    solved_name = "y" if forward else "w"
    for m, k in enumerate(solved):
        for p in range(4):
            access = u0 + 4 * m + p - 4 - READ_LAT
            s.read(access, "sub", model.sub_address(half, p, k), "B", (solved_name, p, k))
            s.capture(access + READ_LAT, "pivcol%d" % p, ("chan", "B"), (solved_name, p, k))
            for n, i in enumerate(group):
                if n % 4 != p:
                    continue
                bank, word, tag = l_operand(i, k, forward)
                s.read(access, bank, word, channel_a(n), tag)
                s.capture(access + READ_LAT, "a_next%d" % n, ("chan", channel_a(n)), tag)
            if m < periods - 1:
                cycle = u0 + 4 * m + p
            else:
                cycle = (row0 - 1, row0 + 1, row0 + 2, row0 + 4)[p]
            for n, i in enumerate(group):
                tag = l_operand(i, k, forward)[2]
                if p == 0:
                    a = (("reg", "a_next%d" % n), tag)
                    s.capture(cycle, "a_hold%d" % n, ("reg", "a_next%d" % n), tag)
                else:
                    a = (("reg", "a_hold%d" % n), tag)
                s.op(cycle, n, "MAC", p, a=a, b=(("reg", "pivcol%d" % p), (solved_name, p, k)),
                     conj_a=not forward, negate=True, acc_tag=("s", forward, p, i))


def build_substitution_chain(s, group, row0, following, forward, half):
    solved_name = "y" if forward else "w"
    count = len(group)
    for q, i in enumerate(group):
        base = row0 + ROW * q
        bank, word = pivot_word(i)
        s.read(base + R_READ_SLOT, bank, word, "B", ("r", i))
        s.capture(base + R_READ_SLOT + READ_LAT, "rreg", ("chan", "B"), ("r", i))
        for n in range(q + 1, count):
            bank, word, tag = l_operand(group[n], i, forward)
            read = base + CHAIN_READ_SLOT + n % 4
            s.read(read, bank, word, channel_a(n), tag)
            s.capture(read + READ_LAT, "a_next%d" % n, ("chan", channel_a(n)), tag)
        for t in range(4):
            rnd = base + ROW_OFFSET[t]
            s.op(rnd, q, "RNDACC", t, acc_tag=("s", forward, t, i), count=i if forward else SIZE - 1 - i,
                 result=("u", forward, t, i))
            s.op(rnd + LAT_RES, q, "RNDPROD", 0, a=(("res", q), ("u", forward, t, i)),
                 b=(("reg", "rreg"), ("r", i)), result=(solved_name, t, i))
            ready = rnd + 2 * LAT_RES
            s.write(ready + WRITE_LAT, "sub", model.sub_address(half, t, i), ("res", q), (solved_name, t, i))
            for n in range(q + 1, count):
                tag = l_operand(group[n], i, forward)[2]
                if t == 0:
                    a = (("reg", "a_next%d" % n), tag)
                    s.capture(ready, "a_hold%d" % n, ("reg", "a_next%d" % n), tag)
                else:
                    a = (("reg", "a_hold%d" % n), tag)
                s.op(ready, n, "MAC", t, a=a, b=(("res", q), (solved_name, t, i)),
                     conj_a=not forward, negate=True, acc_tag=("s", forward, t, group[n]))
        if following is not None and q < len(following):
            for t in range(4):
                substitution_preload(s, base + ROW + NEXT_READ_SLOTS[t], q, t, following[q], forward, half)


# whole update

def build_update(lanes, lat_rsqrt=LAT_RSQRT, half=0, corr_cycles=CORR_CYCLES):
    s = Schedule(lanes, lat_rsqrt)
    factor_start = build_covariance(s, 0)
    corr_done = s.marks["corr_start"] + corr_cycles
    s.mark("corr_done", corr_done)
    forward_start = build_factor(s, factor_start)
    forward_start = max(forward_start, corr_done + CORR_LAG)
    back_start = build_substitution(s, forward_start, True, half)
    ready = build_substitution(s, back_start, False, half)
    s.mark("upd_ready", ready)
    s.mark("output_end", ready + OUTPUT_CYCLES)
    return s


# execution

def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def low32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


class History:
    """A register's values, each from the cycle after its capture."""

    def __init__(self):
        self.entries = []

    def set(self, cycle, tag, value):
        self.entries.append((cycle, tag, value))

    def at(self, cycle):
        for start, tag, value in reversed(self.entries):
            if start <= cycle:
                return tag, value
        return None, None


class Lane:
    def __init__(self):
        self.acc = [None] * 4
        self.res = History()
        self.exact = History()


class Executor:
    def __init__(self, schedule, samples, seeds, load, delay, half=0):
        self.s = schedule
        self.half = half
        self.update = model.run_update(samples, seeds, load, delay)
        self.x = model.snapshots(samples)
        self.load = load
        self.banks = {m: {} for m in MACROS}
        self.registers = defaultdict(History)
        self.channels = defaultdict(dict)
        self.lanes = [Lane() for _ in range(schedule.lanes)]
        self.rsqrt_out = History()
        self.rsqrt_busy_until = -1
        self.snap_k = {}
        self.e_a_max = 0
        self.e_a_done = None
        self.diagonal_writes = 0
        self.taps_ready = schedule.marks["corr_done"]
        self.errors = []

    def fail(self, cycle, text):
        raise ScheduleError("cycle %d: %s" % (cycle, text))

    def value(self, cycle, source, expect):
        kind = source[0]
        if kind == "zero":
            tag, value = ("zero",), (0, 0)
        elif kind == "chan":
            if cycle not in self.channels[source[1]]:
                self.fail(cycle, "channel %s empty, expected %s" % (source[1], expect))
            tag, value = self.channels[source[1]][cycle]
        elif kind == "reg":
            tag, value = self.registers[source[1]].at(cycle)
        elif kind == "res":
            tag, value = self.lanes[source[1]].res.at(cycle)
        elif kind == "exact":
            tag, value = self.lanes[source[1]].exact.at(cycle)
        elif kind == "rsqrt":
            tag, value = self.rsqrt_out.at(cycle)
        elif kind == "snap":
            k = self.snap_k.get(cycle)
            if k is None:
                self.fail(cycle, "snapshot register not valid")
            tag, value = ("x", k, source[1]), self.x[k][source[1]]
        else:
            raise ValueError(source)
        if tag != expect:
            self.fail(cycle, "source %s holds %s, expected %s" % (source, tag, expect))
        return value

    def shift(self, cycle, shift):
        if shift == "eA":
            if self.e_a_done is None or self.e_a_done >= cycle:
                self.fail(cycle, "e_A used before the last diagonal write")
            return 32 - self.update.e_a
        if shift == "eB":
            if cycle <= self.taps_ready:
                self.fail(cycle, "e_b used before the correlator is done")
            return 31 - self.update.e_b
        return shift

    def run(self):
        taps_loaded = False
        for cycle in sorted(self.s.events):
            if not taps_loaded and cycle > self.taps_ready:
                self.load_taps()
                taps_loaded = True
            for kind, item in self.s.events[cycle]:
                if kind == "snap":
                    self.snap_k[cycle] = item
            for kind, item in self.s.events[cycle]:
                if kind != "snap":
                    getattr(self, "do_" + kind)(cycle, item)
        self.check_results()

    def load_taps(self):
        for t in range(4):
            for s_stream in range(4):
                for lag in range(8):
                    self.banks["taps"][model.tap_address(t, s_stream, lag)] = (
                        ("h", t, s_stream, lag), self.update.taps[t][s_stream][lag])

    def do_read(self, cycle, item):
        macro, word, channel, expect = item
        if macro == "taps" and cycle <= self.taps_ready:
            self.fail(cycle, "taps read before the correlator is done")
        tag, value = self.banks[macro].get(word, (None, None))
        if tag != expect:
            self.fail(cycle, "%s word %d holds %s, expected %s" % (macro, word, tag, expect))
        self.channels[channel][cycle + READ_LAT] = (tag, value)

    def do_write(self, cycle, item):
        macro, word, source, expect = item
        value = self.value(cycle - WRITE_LAT, source, expect)
        self.banks[macro][word] = (expect, value)
        if expect[0] == "R" and expect[1] == expect[2]:
            self.e_a_max = max(self.e_a_max, value[0])
            self.diagonal_writes += 1
            if self.diagonal_writes == SIZE:
                self.e_a_done = cycle
                if self.e_a_max.bit_length() != self.update.e_a:
                    self.fail(cycle, "e_A %d, model %d" % (self.e_a_max.bit_length(), self.update.e_a))

    def do_capture(self, cycle, item):
        register, source, expect = item
        value = self.value(cycle, source, expect)
        self.registers[register].set(cycle + 1, expect, value)

    def do_rsqrt(self, cycle, item):
        source, expect, result = item
        if cycle < self.rsqrt_busy_until:
            self.fail(cycle, "rsqrt started while busy")
        d = self.value(cycle, source, expect)[0]
        r = model.rsqrt(d)
        self.rsqrt_busy_until = cycle + self.s.lat_rsqrt
        self.rsqrt_out.set(cycle + self.s.lat_rsqrt, result, (r, 0))

    def do_op(self, cycle, op):
        lane = self.lanes[op["lane"]]
        mode = op["mode"]
        acc = op["acc"]
        if mode in ("MAC", "LOADMAC", "RNDPROD"):
            a = self.value(cycle, *op["a"])
            b = self.value(cycle, *op["b"])
            if op.get("conj_a"):
                a = conj(a)
            if op.get("conj_b"):
                b = conj(b)
            product = mul(a, b)
            if op.get("negate"):
                product = (-product[0], -product[1])
        if mode in ("LOAD", "LOADMAC"):
            pre = self.value(cycle, *op["pre"])
            shift = self.shift(cycle, op["shift"])
            re = pre[0] << shift
            im = pre[1] << shift
            if op.get("diag"):
                re += self.load << 16
            lane.acc[acc] = {"tag": op["acc_tag"], "value": (re, im), "count": 0}
        if mode in ("MAC", "LOADMAC"):
            state = lane.acc[acc]
            if state is None or state["tag"] != op["acc_tag"]:
                self.fail(cycle, "lane %d acc %d holds %s, expected %s" % (
                    op["lane"], acc, state and state["tag"], op["acc_tag"]))
            value = (state["value"][0] + product[0], state["value"][1] + product[1])
            model.check_acc(value)
            state["value"] = value
            state["count"] += 1
        if mode == "RNDACC":
            state = lane.acc[acc]
            if state is None or state["tag"] != op["acc_tag"]:
                self.fail(cycle, "lane %d acc %d holds %s, expected %s" % (
                    op["lane"], acc, state and state["tag"], op["acc_tag"]))
            if state["count"] != op["count"]:
                self.fail(cycle, "%s has %d products, expected %d" % (op["acc_tag"], state["count"], op["count"]))
            re, im = state["value"]
            rounded = (model.saturate18(model.round_half_up(re, 16)), model.saturate18(model.round_half_up(im, 16)))
            lane.res.set(cycle + LAT_RES, op["result"], rounded)
            lane.exact.set(cycle + LAT_RES, op["result"], (low32(re), low32(im)))
        if mode == "RNDPROD":
            rounded = (model.saturate18(model.round_half_up(product[0], 12)),
                       model.saturate18(model.round_half_up(product[1], 12)))
            lane.res.set(cycle + LAT_RES, op["result"], rounded)
            lane.exact.set(cycle + LAT_RES, op["result"], None)

    def check_results(self):
        u = self.update
        mismatches = 0
        for j in range(SIZE):
            for i in range(j, SIZE):
                bank, word = cov_word(i, j)
                tag, value = self.banks[bank].get(word, (None, None))
                if i == j:
                    want = (("r", j), (u.recip[j], 0))
                else:
                    want = (("L", i, j), u.factor_l[i][j])
                if (tag, value) != want:
                    mismatches += 1
                    if mismatches < 5:
                        print("factor (%d, %d): %s %s, model %s" % (i, j, tag, value, want))
        for t in range(4):
            for i in range(SIZE):
                tag, value = self.banks["sub"].get(model.sub_address(self.half, t, i), (None, None))
                want = (("w", t, i), u.weights[t][i])
                if (tag, value) != want:
                    mismatches += 1
                    if mismatches < 10:
                        print("weight t %d i %d: %s %s, model %s" % (t, i, tag, value, want))
        if mismatches:
            raise ScheduleError("%d results differ from the reference model" % mismatches)


# report

def limit(lanes):
    return 3000 + 84000 / lanes


def phase_table(s):
    m = s.marks
    rows = [
        ("covariance", 0, m["covariance_end"] + 1),
        ("factor", m["factor_start"], m["factor_end"] + 1),
        ("correlation", m["corr_start"], m["corr_done"]),
        ("forward", m["forward_start"], m["forward_end"] + 1),
        ("back", m["back_start"], m["back_end"] + 1),
        ("output", m["upd_ready"], m["output_end"]),
    ]
    return rows


def total_cycles(s):
    return START_LAT + s.marks["output_end"]


def random_samples(rng, peak=700):
    return [[(rng.randint(-peak, peak), rng.randint(-peak, peak)) for _ in range(4)] for _ in range(256)]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(path, index):
    """Samples, seeds, load and decision delay of update index of a case folder."""
    updates = read_hex(os.path.join(path, "meta.hex"))[0]
    words = read_hex(os.path.join(path, "samples.hex"))
    rows = [model.unpack_sample_row(word) for word in words[256 * index:256 * index + 256]]
    regs = read_hex(os.path.join(path, "regs.hex"))
    stride = len(regs) // updates
    entry = regs[stride * index:stride * index + stride]
    delay = entry[5] if stride > 5 else model.LAGS - 1
    return rows, entry[:4], entry[4], delay


def write_trace(s, path):
    """Every bank access, lane operation and rsqrt start, one a line, in cycle order."""
    with open(path, "w") as handle:
        handle.write("# %s --trace, LANES %d, LAT_RSQRT %d\n" % (COMMAND, s.lanes, s.lat_rsqrt))
        for cycle in sorted(s.events):
            lines = []
            for kind, item in s.events[cycle]:
                if kind == "read":
                    lines.append("%d %s R %d" % (cycle, item[0], item[1]))
                elif kind == "write":
                    lines.append("%d %s W %d" % (cycle, item[0], item[1]))
                elif kind == "op":
                    lines.append("%d lane%d %s %d" % (cycle, item["lane"], item["mode"], item["acc"]))
                elif kind == "rsqrt":
                    lines.append("%d rsqrt start" % cycle)
            for line in sorted(lines):
                handle.write(line + "\n")


def self_test(samples, seeds, load, delay):
    """Each fault below must be rejected; returns the number that were not."""
    lanes = 4
    missed = 0

    def rejected(name, mutate):
        nonlocal missed
        s = build_update(lanes)
        try:
            mutate(s)
            Executor(s, samples, seeds, load, delay).run()
        except ScheduleError as error:
            print("fault rejected: %s (%s)" % (name, str(error)[:100]))
            return
        print("FAIL fault accepted: %s" % name)
        missed += 1

    def find(s, kind, test):
        for cycle in sorted(s.events):
            for index, (k, item) in enumerate(s.events[cycle]):
                if k == kind and test(item):
                    return cycle, index
        raise AssertionError("no such event")

    def drop_mac(s):
        cycle, index = find(s, "op", lambda op: op["mode"] == "MAC" and op["acc_tag"][0] == "acc")
        del s.events[cycle][index]

    def early_write(s):
        cycle, index = find(s, "write", lambda item: item[3][0] == "L" and item[2][0] == "res")
        event = s.events[cycle].pop(index)
        s.events[cycle - 4].append(event)

    def late_rsqrt(s):
        s.lat_rsqrt += 1

    def double_read(s):
        cycle, _ = find(s, "write", lambda item: item[0] == "cov1")
        s.read(cycle, "cov1", 0, "A0", ("R", 4, 0))

    rejected("a factor product left out", drop_mac)
    rejected("a factor write four cycles early", early_write)
    rejected("rsqrt one cycle slower than scheduled", late_rsqrt)
    rejected("a read in the cycle of a write to the same bank", double_read)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=list(range(3, 9)))
    parser.add_argument("--lat-rsqrt", type=int, default=LAT_RSQRT)
    parser.add_argument("--case", help="a folder of tests/cases to execute instead of random samples")
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--trace", help="write the access and lane trace of the first lane count here")
    parser.add_argument("--no-execute", action="store_true")
    parser.add_argument("--self-test", action="store_true", help="check that faulty schedules are rejected")
    args = parser.parse_args()

    if args.case:
        samples, seeds, load, delay = load_case(args.case, args.index)
    else:
        rng = random.Random(1)
        samples = random_samples(rng)
        seeds = [0x1234, 0x2345, 0x3456, 0x4567]
        load = 0x0100
        delay = 3

    if args.self_test:
        return 1 if self_test(samples, seeds, load, delay) else 0

    failed = False
    summary = []
    for lanes in args.lanes:
        s = build_update(lanes, args.lat_rsqrt)
        if args.trace and lanes == args.lanes[0]:
            write_trace(s, args.trace)
        status = "not executed"
        if not args.no_execute:
            try:
                Executor(s, samples, seeds, load, delay).run()
                status = "factor and weights match"
            except ScheduleError as error:
                status = "FAIL %s" % error
                failed = True
        total = total_cycles(s)
        summary.append((lanes, s, total, status))

    print("schedule of one update, LAT_RSQRT %d (%s)" % (args.lat_rsqrt, COMMAND))
    print()
    print("%-6s %7s %7s %7s %7s %7s %7s %7s %7s %7s" % (
        "LANES", "cov", "factor", "corr", "forward", "back", "output", "total", "limit", "margin"))
    for lanes, s, total, status in summary:
        phases = {name: end - begin for name, begin, end in phase_table(s)}
        lim = limit(lanes)
        margin = 100.0 * (lim - total) / lim
        print("%-6d %7d %7d %7d %7d %7d %7d %7d %7d %6.1f%%" % (
            lanes, phases["covariance"], phases["factor"], phases["correlation"], phases["forward"],
            phases["back"], phases["output"], total, lim, margin))
        if total > lim:
            failed = True
    print()
    for lanes, s, total, status in summary:
        print("LANES %d: %s" % (lanes, status))
    print()
    print("bank accesses per phase")
    for lanes, s, total, status in summary:
        print("LANES %d" % lanes)
        for phase, counts in s.phase_access.items():
            print("  %-10s %s" % (phase, " ".join("%s %d" % (m, counts.get(m, 0)) for m in MACROS)))
    print()
    print("lane operations per phase (a LOADMAC counts as a product)")
    for lanes, s, total, status in summary:
        print("LANES %d" % lanes)
        for phase, counts in s.phase_ops.items():
            products = counts["MAC"] + counts["LOADMAC"]
            print("  %-10s products %d  loads %d  RNDACC %d  RNDPROD %d" % (
                phase, products, counts["LOAD"], counts["RNDACC"], counts["RNDPROD"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
