"""Preamble run rules of the specification (section Capture), timed as the
capture unit: a sample at the pins in cycle c is acted on in cycle c + 1, and
its buffer write, claim, completion or flag is seen in cycle c + 2. A release
pulse in cycle x frees its set from cycle x + 1, so a run whose first sample is
at the pins in cycle x or later can claim it. A sample is ignored when reset is
high in its cycle or in the next one."""

FREE = "free"
FILL = "fill"
FULL = "full"


def idle_outputs():
    return dict(we=0, set=None, addr=None, data=None, claim=0, claim_set=None,
                done=0, done_set=None, dropped=0, short=0, long=0)


class CaptureModel:
    def __init__(self):
        self.completed = []
        self.reset()

    def reset(self):
        self.run = None
        self.count = 0
        self.run_set = 0
        self.last_set = 1
        self.sets = [FREE, FREE]
        self.samples = []
        self.pin = None
        self.out = idle_outputs()

    def step(self, rst, valid, preamble, data, release):
        seen = dict(self.out, busy=[int(state != FREE) for state in self.sets])
        if rst:
            self.reset()
            return seen
        out = idle_outputs()
        if self.pin is not None:
            self.apply(out, *self.pin)
        for p in range(2):
            if release >> p & 1:
                assert self.sets[p] == FULL, f"release of set {p} in state {self.sets[p]}"
                self.sets[p] = FREE
        self.out = out
        self.pin = (valid, preamble, data)
        return seen

    def apply(self, out, valid, preamble, data):
        if not valid:
            return
        if not preamble:
            if self.run == FILL:
                self.sets[self.run_set] = FREE
                out["short"] = 1
            self.run = None
            return
        if self.run is None:
            free = [state == FREE for state in self.sets]
            if not any(free):
                self.run = "drop"
                out["dropped"] = 1
                return
            pick = 1 - self.last_set if free[1 - self.last_set] else self.last_set
            self.sets[pick] = FILL
            self.run = FILL
            self.run_set = pick
            self.last_set = pick
            self.count = 0
            self.samples = []
            out.update(claim=1, claim_set=pick)
        if self.run == FILL:
            out.update(we=1, set=self.run_set, addr=self.count, data=data)
            self.samples.append(data)
            self.count += 1
            if self.count == 256:
                self.sets[self.run_set] = FULL
                self.run = FULL
                out.update(done=1, done_set=self.run_set)
                self.completed.append((self.run_set, list(self.samples)))
        elif self.run == FULL:
            out["long"] = 1
