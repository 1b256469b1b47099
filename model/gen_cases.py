#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chest_model as model

COMMAND = "python3 model/gen_cases.py"
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HISTORY = 3
PEAK = 512
SNR_DB = 20.0
LOAD_LOW = 0x0020
LOAD_HIGH = 0x0200
LOAD_STEP = 0x0020


# channel and samples

def draw_seeds(rng):
    seeds = []
    while len(seeds) < model.TRANSMITTERS:
        seed = rng.randrange(1 << 8, 1 << model.LFSR_BITS)
        if seed not in seeds:
            seeds.append(seed)
    return seeds


def draw_channel(rng):
    """Line-of-sight path at delay 0 for every pair, one or two echoes at delays 1 to 3."""
    gains = [[[0j] * (HISTORY + 1) for _ in range(model.STREAMS)] for _ in range(model.TRANSMITTERS)]
    for t in range(model.TRANSMITTERS):
        for s in range(model.STREAMS):
            gains[t][s][0] = cmath.exp(2j * math.pi * rng.random())
            for delay in rng.sample([1, 2, 3], rng.randint(1, 2)):
                gains[t][s][delay] = 0.35 * complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2)
    return gains


def qpsk(rng):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1)))


def transmitted(rng, seeds, length=model.PREAMBLE):
    """Symbol n + HISTORY of each transmitter; data precedes the pilots."""
    streams = []
    for seed in seeds:
        data = [qpsk(rng) for _ in range(HISTORY)]
        pilots = [complex(*p) for p in model.pilot_symbols(seed)][:length]
        streams.append(data + pilots)
    return streams


def through_channel(gains, symbols, length):
    received = []
    for s in range(model.STREAMS):
        row = []
        for n in range(length):
            value = 0j
            for t in range(model.TRANSMITTERS):
                for delay in range(HISTORY + 1):
                    value += gains[t][s][delay] * symbols[t][n + HISTORY - delay]
            row.append(value)
        received.append(row)
    return received


def add_noise(rng, received, snr_db):
    power = sum(abs(v) ** 2 for row in received for v in row) / sum(len(row) for row in received)
    sigma = math.sqrt(power / 10 ** (snr_db / 10) / 2)
    return [[v + complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for v in row] for row in received]


def quantize(received, peak):
    largest = max(max(abs(v.real), abs(v.imag)) for row in received for v in row)
    gain = peak / largest
    return [[(round(received[s][n].real * gain), round(received[s][n].imag * gain))
             for s in range(model.STREAMS)] for n in range(len(received[0]))]


# updates

def entry(samples, seeds, load, delay, note):
    return {"samples": samples, "seeds": seeds, "load": load, "delay": delay, "note": note, "discarded": 0,
            "result": model.run_update(samples, seeds, load, delay)}


def workload_entry(rng, delay, gains=None, load=None):
    """A channel update whose solve saturates nothing; a draw that saturates is drawn again."""
    for attempt in range(1, 21):
        channel = gains if gains is not None else draw_channel(rng)
        seeds = draw_seeds(rng)
        chosen = load if load is not None else rng.randrange(LOAD_LOW, LOAD_HIGH + 1, LOAD_STEP)
        received = add_noise(rng, through_channel(channel, transmitted(rng, seeds), model.PREAMBLE), SNR_DB)
        item = entry(quantize(received, PEAK), seeds, chosen, delay,
                     "line-of-sight channel with echoes at delays 1 to 3, 20 dB SNR, peak %d" % PEAK)
        if not item["result"].saturated:
            item["note"] += ", draw %d" % attempt
            item["discarded"] = attempt - 1
            return item
    raise AssertionError("no unsaturated draw in 20 attempts")


def workload_case(rng, delays):
    return [workload_entry(rng, delay) for delay in delays]


def regwrite_case(rng):
    gains = draw_channel(rng)
    settings = [(0x0100, 2), (0x0040, 0), (0x0180, 5), (0x0020, 7)]
    items = [workload_entry(rng, delay, gains, load) for load, delay in settings]
    for item in items:
        item["note"] = "channel shared by the four updates, own seeds, load and delay; " + item["note"]

    # every shadow of the next update must show in the taps or the weights
    for index, item in enumerate(items):
        other = items[(index + 1) % len(items)]
        samples = item["samples"]
        wrong_seeds = model.run_update(samples, other["seeds"], item["load"], item["delay"])
        wrong_load = model.run_update(samples, item["seeds"], other["load"], item["delay"])
        wrong_delay = model.run_update(samples, item["seeds"], item["load"], other["delay"])
        assert wrong_seeds.tap_words() != item["result"].tap_words()
        assert wrong_load.beats() != item["result"].beats()
        assert wrong_delay.tap_words() != item["result"].tap_words()
        assert wrong_delay.beats() != item["result"].beats()
    return items


def limits_case(rng):
    items = []

    minimum = [[(-2048, -2048)] * model.STREAMS for _ in range(model.PREAMBLE)]
    # seed 0 gives the constant pilot 1+j, so every tap (0, s, l) reaches -2^19
    item = entry(minimum, [0] + draw_seeds(rng)[1:], 0x0800, 3,
                 "every sample -2048-2048j, seed 0 for transmitter 0: covariance 2^30 everywhere, "
                 "e_A 31, taps (0,s,l) -2^19, e_b 20")
    result = item["result"]
    assert result.e_a == 31 and result.e_b == 20
    assert all(tap == (-(1 << 19), 0) for lags in result.taps[0] for tap in lags)
    assert all(result.cov[i][j] == (1 << 30, 0) for i in range(model.SIZE) for j in range(i + 1))
    items.append(item)

    seeds = draw_seeds(rng)
    pilots = [model.pilot_symbols(seed) for seed in seeds]
    level = {1: 2047, -1: -2048}
    full = [[(level[pilots[s][n][0]], level[pilots[s][n][1]]) for s in range(model.STREAMS)]
            for n in range(model.PREAMBLE)]
    # with delay 7, tap 0 is lag 0
    item = entry(full, seeds, 0x0800, 7,
                 "stream s is +2047/-2048 following pilot s, delay 7: taps (s,s,0) near 2^19, e_b 19")
    result = item["result"]
    assert result.e_b == 19
    assert all(result.taps[s][s][0][0] >= (1 << 19) - (1 << 8) for s in range(model.STREAMS))
    items.append(item)

    zero = [[(0, 0)] * model.STREAMS for _ in range(model.PREAMBLE)]
    item = entry(zero, draw_seeds(rng), 0x0000, 0,
                 "zero samples, load 0: every pivot 0, every r 2^17-1, weights 0")
    result = item["result"]
    assert result.e_a == 0 and result.e_b == 0
    assert all(p == 0 for p in result.pivots) and all(r == model.RSQRT_MAX for r in result.recip)
    assert all(w == (0, 0) for column in result.weights for w in column)
    items.append(item)

    item = entry(zero, draw_seeds(rng), 0x8000, 7,
                 "zero samples, load 0x8000: every pivot equals the load, weights 0")
    result = item["result"]
    assert all(p == 0x8000 for p in result.pivots)
    assert all(r == model.rsqrt(0x8000) for r in result.recip)
    assert all(w == (0, 0) for column in result.weights for w in column)
    items.append(item)

    # the taps see the same samples as the covariance, so a singular matrix alone saturates nothing
    seeds = draw_seeds(rng)
    pilots = [model.pilot_symbols(seed) for seed in seeds]
    received = add_noise(rng, through_channel(draw_channel(rng), transmitted(rng, seeds), model.PREAMBLE), SNR_DB)
    samples = quantize(received, 1000)
    for n in range(model.PREAMBLE):
        base = samples[n][0]
        samples[n] = [base] + [(base[0] + 4 * pilots[s][n][0], base[1] + 4 * pilots[s][n][1])
                               for s in range(1, model.STREAMS)]
    item = entry(samples, seeds, 0x0001, 2,
                 "stream s = stream 0 plus 4 times pilot s for s = 1 to 3, load 1: nearly singular matrix, "
                 "pivots below 2^-10, weights saturate")
    result = item["result"]
    assert result.saturated.get("back_mul", 0) > 0
    assert any(abs(w[0]) >= model.RSQRT_MAX or abs(w[1]) >= model.RSQRT_MAX
               for column in result.weights for w in column)
    assert any(r == model.RSQRT_MAX for r in result.recip)
    items.append(item)

    # stream 0 is -2048-2048j but for one 2047 at sample 128, inside every lag's window
    samples = [[(-2048, -2048)] + [(rng.choice((2047, -2047)), rng.choice((2047, -2047)))
                                   for _ in range(model.STREAMS - 1)] for _ in range(model.PREAMBLE)]
    samples[128][0] = (2047, -2048)
    item = entry(samples, draw_seeds(rng), 0xFFFF, 2,
                 "diagonal 2^30-4095 on stream 0, load 0xFFFF: pivot 2^17-1, r 2896 (its smallest value)")
    result = item["result"]
    assert result.e_a == 30 and result.pivots[0] == model.RSQRT_MAX
    assert result.recip[0] == model.rsqrt(model.RSQRT_MAX) == 2896
    items.append(item)
    return items


# files

def header(name):
    return "// %s/%s generated by model/gen_cases.py, command: %s\n" % (os.path.basename(os.path.dirname(name)),
                                                                   os.path.basename(name), COMMAND)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(header(path))
        for value in values:
            assert 0 <= value < 1 << (4 * digits)
            handle.write("%0*x\n" % (digits, value))


def summary(items):
    lines = []
    for index, item in enumerate(items):
        result = item["result"]
        lines.append("update %d: %s" % (index, item["note"]))
        lines.append("  seeds %s  load 0x%04x  delay %d" % (" ".join("0x%06x" % s for s in item["seeds"]),
                                                          item["load"], item["delay"]))
        lines.append("  e_A %d  e_b %d  SCALE 0x%04x" % (result.e_a, result.e_b, result.scale()))
        lines.append("  pivot min %d max %d  r min %d max %d" % (min(result.pivots), max(result.pivots),
                                                              min(result.recip), max(result.recip)))
        saturated = ", ".join("%s %d" % (k, v) for k, v in sorted(result.saturated.items())) or "none"
        lines.append("  saturated: %s" % saturated)
        lines.append("  tap (0,0,0) %s  w[0][0..3] %s" % (result.taps[0][0][0], " ".join(
            "(%d,%d)" % w for w in result.weights[0][:4])))
        lines.append("  beat 0 %036x" % result.beats()[0])
    return "\n".join(lines) + "\n"


def write_case(root, name, items):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    results = [item["result"] for item in items]

    write_hex(os.path.join(folder, "meta.hex"), [len(items)], 8)
    write_hex(os.path.join(folder, "regs.hex"),
              [v for item in items for v in item["seeds"] + [item["load"], item["delay"]]], 8)
    write_hex(os.path.join(folder, "samples.hex"),
              [model.pack_sample_row(row) for item in items for row in item["samples"]], 24)
    write_hex(os.path.join(folder, "taps.hex"), [w for r in results for w in r.tap_words()], 16)
    write_hex(os.path.join(folder, "weights.hex"), [b for r in results for b in r.beats()], 36)
    write_hex(os.path.join(folder, "scale.hex"), [r.scale() for r in results], 8)

    path = os.path.join(folder, "expect.txt")
    with open(path, "w") as handle:
        handle.write(header(path))
        handle.write(summary(items))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    args = parser.parse_args()

    cases = {
        "workload": workload_case(random.Random(0x5EED0001), [2, 2, 7, 2, 0, 2]),
        "regwrite": regwrite_case(random.Random(0x5EED0002)),
        "limits": limits_case(random.Random(0x5EED0003)),
        "small": workload_case(random.Random(0x5EED0004), [2, 7]),
    }
    for name, items in cases.items():
        write_case(args.out, name, items)
        discarded = sum(item["discarded"] for item in items)
        print("%-9s %d updates, %d saturated draws discarded" % (name, len(items), discarded))


if __name__ == "__main__":
    main()
