#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys

import numpy

POINTS = 16
INPUT_MIN = -65536
INPUT_MAX = 65535
LATENCY = 28
TAG_WIDTH = 5

# word layout of one cycle in the vector file, low bit first
FIELDS = [
    ("rst_n", 1),
    ("in_re", 17),
    ("in_im", 17),
    ("in_shift", 3),
    ("in_tag", TAG_WIDTH),
    ("check", 2),
    ("out_re", 16),
    ("out_im", 16),
    ("out_tag", TAG_WIDTH),
]
WORD_BITS = 96
CHECK_TAG = 1
CHECK_ALL = 2

# signed width of every link in full units (input times 4), as built in the RTL
LINK_WIDTHS = {
    0: [("input", 19), ("span 8", 20), ("twiddle 8", 21), ("span 4", 22), ("twiddle 4", 22),
        ("span 2", 23), ("twiddle 2", 23), ("span 1", 24)],
    1: [("input", 19), ("span 1", 20), ("twiddle 2", 20), ("span 2", 21), ("twiddle 4", 22),
        ("span 4", 23), ("twiddle 8", 23), ("span 8", 24)],
}


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev(index):
    return int(format(index, "04b")[::-1], 2)


def twiddle_table(error=None):
    table = []
    for n in range(POINTS):
        angle = 2 * math.pi * n / POINTS
        table.append((math.floor(2**14 * math.cos(angle) + 0.5), math.floor(-(2**14) * math.sin(angle) + 0.5)))
    if error is not None:
        index, delta = error
        table[index] = (table[index][0] + delta, table[index][1])
    return table


def twiddle(value, factor):
    re, im = value
    factor_re, factor_im = factor
    return (rnd(re * factor_re - im * factor_im, 14), rnd(re * factor_im + im * factor_re, 14))


def conj(value):
    return (value[0], -value[1])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def stage_spans(inverse):
    return [1, 2, 4, 8] if inverse else [8, 4, 2, 1]


def engine(block, inverse, table):
    a = [(4 * re, 4 * im) for re, im in block]
    for span in stage_spans(inverse):
        for group in range(0, POINTS, 2 * span):
            for j in range(span):
                factor = table[j * 8 // span]
                p = a[group + j]
                if inverse:
                    t = twiddle(a[group + j + span], conj(factor))
                    a[group + j] = add(p, t)
                    a[group + j + span] = sub(p, t)
                else:
                    q = a[group + j + span]
                    a[group + j] = add(p, q)
                    a[group + j + span] = twiddle(sub(p, q), factor)
    return a


def transform(block, inverse, shift, table):
    return [(sat16(rnd(re, shift)), sat16(rnd(im, shift))) for re, im in engine(block, inverse, table)]


def transform_exact(block, inverse):
    # the same stages with exact twiddles and no rounding
    a = [complex(4 * re, 4 * im) for re, im in block]
    for span in stage_spans(inverse):
        for group in range(0, POINTS, 2 * span):
            for j in range(span):
                factor = cmath.exp(-2j * math.pi * (j * 8 // span) / POINTS)
                p = a[group + j]
                if inverse:
                    t = a[group + j + span] * factor.conjugate()
                    a[group + j] = p + t
                    a[group + j + span] = p - t
                else:
                    q = a[group + j + span]
                    a[group + j] = p + q
                    a[group + j + span] = (p - q) * factor
    return a


def numpy_reference(block, inverse):
    x = numpy.array([complex(re, im) for re, im in block])
    if inverse:
        spectrum = numpy.zeros(POINTS, dtype=complex)
        for i in range(POINTS):
            spectrum[bitrev(i)] = x[i]
        return 4 * numpy.fft.ifft(spectrum) * POINTS
    spectrum = numpy.fft.fft(x)
    return 4 * numpy.array([spectrum[bitrev(n)] for n in range(POINTS)])


def signed_bits(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1):
        bits += 1
    return bits


def interval_twiddle(box, factor):
    (re_low, re_high), (im_low, im_high) = box
    factor_re, factor_im = factor

    def extremes(c_re, c_im):
        values = [r * c_re + i * c_im for r in (re_low, re_high) for i in (im_low, im_high)]
        return (rnd(min(values), 14), rnd(max(values), 14))

    return (extremes(factor_re, -factor_im), extremes(factor_im, factor_re))


def interval_add(a, b, sign):
    result = []
    for (a_low, a_high), (b_low, b_high) in zip(a, b):
        if sign > 0:
            result.append((a_low + b_low, a_high + b_high))
        else:
            result.append((a_low - b_high, a_high - b_low))
    return tuple(result)


def link_bounds(inverse, table):
    # worst case of every link over every input, by interval arithmetic per part
    full = (4 * INPUT_MIN, 4 * INPUT_MAX)
    a = [(full, full)] * POINTS
    links = {"input": list(a)}
    for span in stage_spans(inverse):
        butterfly = list(a)
        twiddled = list(a)
        for group in range(0, POINTS, 2 * span):
            for j in range(span):
                factor = table[j * 8 // span]
                p = a[group + j]
                q = a[group + j + span]
                if inverse:
                    t = interval_twiddle(q, conj(factor))
                    twiddled[group + j + span] = t
                    butterfly[group + j] = interval_add(p, t, 1)
                    butterfly[group + j + span] = interval_add(p, t, -1)
                else:
                    butterfly[group + j] = interval_add(p, q, 1)
                    butterfly[group + j + span] = interval_add(p, q, -1)
                    twiddled[group + j] = butterfly[group + j]
                    twiddled[group + j + span] = interval_twiddle(butterfly[group + j + span], factor)
        if span > 1:
            links[f"twiddle {span}"] = twiddled
        links[f"span {span}"] = butterfly
        a = twiddled if not inverse else butterfly
    bounds = {}
    for name, link in links.items():
        low = min(min(part[0] for part in value) for value in link)
        high = max(max(part[1] for part in value) for value in link)
        bounds[name] = (low, high)
    return bounds


def check_widths(inverse, table):
    bounds = link_bounds(inverse, table)
    failures = 0
    for name, width in LINK_WIDTHS[inverse]:
        low, high = bounds[name]
        needed = signed_bits(low, high)
        if needed > width:
            failures += 1
        state = "ok" if needed <= width else "overflow"
        print(f"  {name:10s} {low:9d} .. {high:9d}  needs {needed:2d} bits, built {width:2d}  {state}")
    return failures


def random_block(kind, rng, shift):
    if kind == "boundary":
        # an impulse at position 0 gives 4 v in every output, placed about the saturation limits
        base = round(32768 * 2**shift / 4)
        value = rng.choice((base, -base)) + rng.randint(-2, 2)
        value = max(INPUT_MIN, min(INPUT_MAX, value))
        return [(value, rng.choice((value, -value - 1))) if n == 0 else (0, 0) for n in range(POINTS)]
    if kind == "full":
        return [(rng.randint(INPUT_MIN, INPUT_MAX), rng.randint(INPUT_MIN, INPUT_MAX)) for _ in range(POINTS)]
    if kind == "small":
        return [(rng.randint(-16, 15), rng.randint(-16, 15)) for _ in range(POINTS)]
    if kind == "minimum":
        return [(INPUT_MIN, INPUT_MIN)] * POINTS
    if kind == "maximum":
        return [(INPUT_MAX, INPUT_MAX)] * POINTS
    if kind == "extremes":
        return [(rng.choice((INPUT_MIN, INPUT_MAX)), rng.choice((INPUT_MIN, INPUT_MAX))) for _ in range(POINTS)]
    if kind == "alternating":
        return [((INPUT_MIN, INPUT_MAX) if n % 2 else (INPUT_MAX, INPUT_MIN)) for n in range(POINTS)]
    if kind == "real":
        return [(rng.randint(INPUT_MIN, INPUT_MAX), 0) for _ in range(POINTS)]
    if kind == "impulse":
        position = rng.randrange(POINTS)
        value = (rng.choice((INPUT_MIN, INPUT_MAX)), rng.choice((INPUT_MIN, INPUT_MAX)))
        return [value if n == position else (0, 0) for n in range(POINTS)]
    if kind == "tone":
        bin_index = rng.randrange(POINTS)
        amplitude = rng.randint(1, INPUT_MAX)
        return [(round(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS)),
                 round(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS))) for n in range(POINTS)]
    if kind == "power":
        scale = 1 << rng.randrange(17)
        return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(POINTS)]
    return [(0, 0)] * POINTS


KINDS = ["full", "small", "minimum", "maximum", "extremes", "alternating", "real", "impulse", "tone", "power", "zero",
         "boundary"]


def make_cycles(inverse, blocks, seed, table):
    rng = random.Random(seed)
    plan = []
    for index in range(blocks):
        kind = KINDS[index % len(KINDS)]
        shift = (index // len(KINDS)) % 8 if index < 8 * len(KINDS) else rng.randrange(8)
        plan.append((kind, shift))

    # a reset cuts a block after some of its samples, and the next block starts at count 0
    cut = {}
    if blocks > 8:
        for index in rng.sample(range(2, blocks - 2), 3):
            cut[index] = rng.randrange(POINTS)

    cycles = []
    segment_inputs = []
    segment_outputs = []

    def reset(length):
        for _ in range(length):
            cycles.append({"rst_n": 0, "in_re": 0, "in_im": 0, "in_shift": 0, "in_tag": 0,
                           "check": CHECK_TAG, "out_re": 0, "out_im": 0, "out_tag": 0})
        segment_inputs.clear()
        segment_outputs.clear()

    def emit(re, im, shift, tag):
        segment_inputs.append((re, im, shift, tag))
        if len(segment_inputs) % POINTS == 0:
            block = segment_inputs[-POINTS:]
            result = transform([(s[0], s[1]) for s in block], inverse, block[0][2], table)
            for n in range(POINTS):
                segment_outputs.append((result[n], block[n][3]))
        cycle = {"rst_n": 1, "in_re": re, "in_im": im, "in_shift": shift, "in_tag": tag}
        index = len(segment_inputs) - LATENCY
        if index < 0:
            cycle.update(check=CHECK_TAG, out_re=0, out_im=0, out_tag=0)
        else:
            (out_re, out_im), out_tag = segment_outputs[index]
            cycle.update(check=CHECK_ALL, out_re=out_re, out_im=out_im, out_tag=out_tag)
        cycles.append(cycle)

    reset(3)
    for index, (kind, shift) in enumerate(plan):
        block = random_block(kind, rng, shift)
        length = cut.get(index, POINTS)
        for re, im in block[:length]:
            emit(re, im, shift, rng.randrange(1 << TAG_WIDTH))
        if index in cut:
            reset(rng.randint(1, 3))

    # flush samples carry tag 0 and move the last block out
    for _ in range(LATENCY):
        emit(0, 0, 0, 0)
    return cycles


def pack(cycle):
    word = 0
    position = 0
    for name, width in FIELDS:
        word |= (cycle[name] & ((1 << width) - 1)) << position
        position += width
    assert position <= WORD_BITS
    return word


def sanity(inverse, table, rng):
    # The exact stages must equal numpy. The fixed-point stages may differ by the twiddle
    # quantization, at most half a unit per part of 2^14 at each of the two rounded stages
    # times the input's size, plus half a unit per part of every rounded product feeding
    # one output (8 + 4 of them).
    quantization = math.sqrt(0.5) / 2**14
    worst_exact = 0.0
    worst_ratio = 0.0
    for _ in range(10):
        for kind in KINDS:
            block = random_block(kind, rng, rng.randrange(8))
            reference = numpy_reference(block, inverse)
            exact = transform_exact(block, inverse)
            fixed = engine(block, inverse, table)
            size = sum(4 * abs(complex(re, im)) for re, im in block)
            limit = 2 * quantization * size + 12 * math.sqrt(0.5)
            worst_exact = max(worst_exact, max(abs(exact[n] - reference[n]) for n in range(POINTS)))
            error = max(abs(complex(*fixed[n]) - reference[n]) for n in range(POINTS))
            worst_ratio = max(worst_ratio, error / limit)
    return worst_exact, worst_ratio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inverse", type=int, choices=(0, 1), required=True)
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--twiddle-error", type=int, nargs=2, metavar=("INDEX", "DELTA"))
    options = parser.parse_args()

    table = twiddle_table(options.twiddle_error)
    status = 0

    print(f"link widths, inverse {options.inverse}")
    if check_widths(options.inverse, table):
        status = 1

    worst_exact, worst_ratio = sanity(options.inverse, table, random.Random(options.seed))
    print(f"exact stages against numpy: worst error {worst_exact:.3e} (limit 1e-6)")
    print(f"fixed point against numpy: worst error {worst_ratio:.3f} of its rounding bound")
    if worst_exact > 1e-6 or worst_ratio > 1.0:
        status = 1

    cycles = make_cycles(options.inverse, options.blocks, options.seed, table)
    with open(options.vectors, "w") as handle:
        handle.write(f"{len(cycles):0{WORD_BITS // 4}x}\n")
        for cycle in cycles:
            handle.write(f"{pack(cycle):0{WORD_BITS // 4}x}\n")
    print(f"{len(cycles)} cycles written to {options.vectors}")
    return status


if __name__ == "__main__":
    sys.exit(main())
