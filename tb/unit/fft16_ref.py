#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys

import numpy

POINTS = 16
LATENCY = 28
TAG_WIDTH = 5

# word layout of one cycle in the vector file, low bit first
FIELDS = [
    ("rst_n", 1),
    ("in_re", 19),
    ("in_im", 19),
    ("in_shift", 3),
    ("in_frame", 2),
    ("in_scale", 1),
    ("in_share", 1),
    ("in_tag", TAG_WIDTH),
    ("check", 2),
    ("out_re", 21),
    ("out_im", 21),
    ("out_exponent", 3),
    ("out_tag", TAG_WIDTH),
    ("out_share", 18),
]
WORD_BITS = 124
CHECK_TAG = 1
CHECK_ALL = 2
CHECK_SHARE = 3

FIXED = "fixed"
SHARE = "share"
SCALE = "scale"

# signed width of every link in full units, as built in the RTL
LINK_WIDTHS = {
    0: [("input", 19), ("span 8", 20), ("twiddle 8", 21), ("span 4", 22), ("twiddle 4", 22),
        ("span 2", 23), ("twiddle 2", 23), ("span 1", 24)],
    1: [("input", 19), ("span 1", 20), ("twiddle 2", 20), ("span 2", 21), ("twiddle 4", 22),
        ("span 4", 23), ("twiddle 8", 23), ("span 8", 24)],
}


INPUT_BITS = 19
OUTPUT_BITS = 21
SHARE_HIGH = (1 << 17) - 1
SHARE_LOW = -(1 << 17)


def input_limits(inverse):
    return -(1 << (INPUT_BITS - 1)), (1 << (INPUT_BITS - 1)) - 1


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rnde(value, shift):
    result = rnd(value, shift)
    if shift > 0 and value & ((1 << shift) - 1) == 1 << (shift - 1):
        result &= ~1
    return result


def sat16(value):
    return max(-32768, min(32767, value))


def sat18(value):
    return max(SHARE_LOW, min(SHARE_HIGH, value))


def bitrev(index):
    return int(format(index, "04b")[::-1], 2)


def shift_limits(filter_exponent):
    # inverse columns: within the filter exponent's limits
    return max(0, 5 - filter_exponent), min(7, 9 - filter_exponent)


def block_exponent(shift, filter_exponent):
    return shift + filter_exponent - 5


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# forward row output: rounding constant in quarters of a step, by kc and part
ROW_QUARTERS_RE = [2] + [3] * 7 + [2] + [1] * 7
ROW_QUARTERS_IM = [2] + [3] * 7 + [2] + [3] * 7


def row_exponent(value):
    """least e in 0 .. 3 with both parts in [-2^(18+e), 2^(18+e) - 2^(4+e)), or 3"""
    for e in range(4):
        if all(-(1 << (18 + e)) <= part < (1 << (18 + e)) - (1 << (4 + e)) for part in value):
            return e
    return 3


def row_output(value, n):
    """exponent and mantissas of output sample n of a row block; a mantissa fits 15 bits unless
    no e fits, and the engine's 21-bit output then shows it whole"""
    kc = bitrev(n)
    e = row_exponent(value)
    shift = 4 + e
    quarter = 1 << (shift - 2)
    constant_re = ROW_QUARTERS_RE[kc] * quarter
    constant_im = ROW_QUARTERS_IM[kc] * quarter - (1 if kc >= 9 else 0)
    return e, ((value[0] + constant_re) >> shift, (value[1] + constant_im) >> shift)


def column_output(value):
    # 21 bits without saturation, wrapped where the input of a legal configuration never goes
    return tuple(wrap(rnd(part, 2), OUTPUT_BITS) for part in value)


# in_frame of an inverse column block: bit 1 for kc 0 and 8, bit 0 for kc 9 to 15
FRAME_CLASSES = {0: "lower", 1: "upper", 2: "whole", 3: "whole"}


def column_quarters(im, shift, frame):
    """rounding constants of the real and imaginary parts, in quarters of the output step"""
    if frame & 1:
        sticky = shift >= 3 and im & ((1 << (shift - 2)) - 1) != 0
        return 1, 2 + int(sticky)
    return 3, 3


def quarter_value(part, shift, quarters):
    return (4 * part + (quarters << shift)) >> (shift + 2)


def inverse_output(value, shift, frame):
    """a non-share inverse output; a whole frame leaves a_re << (7 - os), low half in out_re
    and high half in out_im"""
    re, im = value
    if frame & 2:
        whole = re << (7 - shift)
        return wrap(whole, 16), whole >> 16
    quarters = column_quarters(im, shift, frame)
    return tuple(sat16(quarter_value(part, shift, q)) for part, q in zip(value, quarters))


def block_shift(block, filter_exponent):
    l1 = sum(abs(re) + abs(im) for re, im in block)
    lowest, highest = shift_limits(filter_exponent)
    for shift in range(lowest, highest + 1):
        if l1 < 1 << (15 + shift):
            return shift, l1
    return highest, l1


def scale_name(filter_exponent):
    return f"{SCALE} f {filter_exponent}"


def share_output(value, shift):
    return sat18(rnde(value, shift))


def share_tie(value, shift):
    return shift > 0 and value & ((1 << shift) - 1) == 1 << (shift - 1)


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
    a = list(block)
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


def engine_modes(inverse, block_scale):
    # only inverse engines give shares
    modes = [FIXED]
    if inverse:
        modes.append(SHARE)
    if block_scale:
        modes.append(SCALE)
    return modes


def scale_controls(inverse):
    return range(8) if inverse else [None]


ROW_CLASSES = {0: "kc 0 and 8", 1: "kc 1 to 7", 2: "kc 9 to 15"}


def row_class(n):
    kc = bitrev(n)
    return 0 if kc in (0, 8) else 1 if kc < 8 else 2


class Coverage:
    def __init__(self, inverse, block_scale):
        self.counts = {}
        self.required = [f"{FIXED}: saturated"] if inverse else [f"{FIXED}: tie", f"{FIXED}: -2^20",
                                                                 f"{FIXED}: 2^20 - 4"]
        if inverse:
            self.required += [f"{SHARE}: tie rounded down", f"{SHARE}: tie rounded up", f"{SHARE}: beyond 16 bits"]
            self.required += [f"{SHARE}: {limit}" for limit in SHARE_LIMITS.values()]
            self.required += [f"{SHARE}: tie to 2^17, saturated", f"{SHARE}: saturated high", f"{SHARE}: saturated low"]
            self.required += [f"{SHARE}: tie at os {shift}" for shift in range(1, 8)]
            for shift in range(2, 8):
                self.required.append(f"{SHARE}: half and highest sticky bit at os {shift}, odd")
                self.required.append(f"{SHARE}: half and lowest sticky bit at os {shift}, odd")
        else:
            self.required.append("in_share asserted and ignored")
        modes = engine_modes(inverse, block_scale)
        for first in modes:
            for second in modes:
                if first != second:
                    self.required.append(f"{first} block then {second} block")
        if block_scale and inverse:
            for f in scale_controls(inverse):
                name = scale_name(f)
                lowest, highest = shift_limits(f)
                for shift in range(lowest, highest + 1):
                    self.required.append(f"{name}: os {shift}")
                    for offset in (-1, 0, 1):
                        self.required.append(f"{name}: L1 2^{15 + shift} {offset:+d}")
                self.required.append(f"{name}: saturated at the upper limit")
            self.required += column_required()
        elif block_scale:
            for e in range(4):
                self.required.append(f"row: e {e}")
                for edge in ("low end", "below the low end", "high end", "above the high end"):
                    self.required.append(f"row: e {e} {edge}")
                for part in ("re", "im"):
                    for row_kind in ROW_CLASSES.values():
                        self.required.append(f"row: e {e} {part} {row_kind} carry at the constant")
                        self.required.append(f"row: e {e} {part} {row_kind} one short of the carry")
            self.required.append("row: beyond e 3")
            for part in ("re", "im"):
                for low_bits in (511, 1023):
                    self.required.append(f"row: {part} carry with {low_bits} in the low ten bits")
        else:
            self.required.append("in_scale asserted and ignored")
        for mode in modes:
            if not (mode == SCALE and inverse):
                self.required += [f"in_frame {frame} ignored in a {mode} block" for frame in (1, 2, 3)]

    def hit(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def report(self):
        missing = [name for name in self.required if not self.counts.get(name)]
        for name in self.required:
            print(f"  {name:60s} {self.counts.get(name, 0):6d}")
        for name in sorted(set(self.counts) - set(self.required)):
            print(f"  {name:60s} {self.counts[name]:6d}  (not required)")
        return missing


def row_coverage(coverage, value, n):
    e, mantissa = row_output(value, n)
    coverage.hit(f"row: e {e}")
    if row_exponent(value) == 3 and not all(-(1 << 14) <= part < 1 << 14 for part in mantissa):
        coverage.hit("row: beyond e 3")
    # an edge of e decides where the other part fits at e
    for candidate in range(4):
        low = -(1 << (18 + candidate))
        high = (1 << (18 + candidate)) - (1 << (4 + candidate))
        edges = {low: "low end", low - 1: "below the low end", high - 1: "high end", high: "above the high end"}
        for part, other in (value, value[::-1]):
            if part in edges and low <= other < high:
                coverage.hit(f"row: e {candidate} {edges[part]}")
    shift = 4 + e
    quarter = 1 << (shift - 2)
    kc = bitrev(n)
    constants = (ROW_QUARTERS_RE[kc] * quarter, ROW_QUARTERS_IM[kc] * quarter - (1 if kc >= 9 else 0))
    for name, part, result in zip(("re", "im"), value, mantissa):
        if result != part >> shift and (part >> shift) % 1024 in (511, 1023):
            coverage.hit(f"row: {name} carry with {(part >> shift) % 1024} in the low ten bits")
    for name, part, constant in zip(("re", "im"), value, constants):
        if (part + constant) % (1 << shift) == 0:
            coverage.hit(f"row: e {e} {name} {ROW_CLASSES[row_class(n)]} carry at the constant")
        if (part + constant + 1) % (1 << shift) == 0:
            coverage.hit(f"row: e {e} {name} {ROW_CLASSES[row_class(n)]} one short of the carry")


def transform(block, inverse, mode, control, table, coverage=None, frame=0):
    """outputs and the exponent of one block; control is os, or f in scale mode; a share
    output is the real part alone; a forward row block has an exponent per sample; in_frame
    counts only in inverse scale blocks"""
    a = engine(block, inverse, table)
    if not inverse:
        if mode == SCALE:
            results = [row_output(value, n) for n, value in enumerate(a)]
            if coverage is not None:
                for n, value in enumerate(a):
                    row_coverage(coverage, value, n)
            return [mantissa for _, mantissa in results], [e for e, _ in results]
        outputs = [column_output(value) for value in a]
        if coverage is not None:
            for part in (part for pair in a for part in pair):
                if part % 4 == 2:
                    coverage.hit(f"{FIXED}: tie")
                if rnd(part, 2) == -(1 << 20):
                    coverage.hit(f"{FIXED}: -2^20")
                if rnd(part, 2) == (1 << 20) - 4:
                    coverage.hit(f"{FIXED}: 2^20 - 4")
        return outputs, [0] * POINTS
    exponent = 0
    shift = control
    if mode == SHARE:
        outputs = [share_output(re, shift) for re, _ in a]
    else:
        if mode == SCALE:
            shift, l1 = block_shift(block, control)
            exponent = block_exponent(shift, control)
        else:
            # a block without in_scale is rounded as frame 0
            frame = 0
        outputs = [inverse_output(value, shift, frame) for value in a]
    if coverage is not None:
        name = scale_name(control)
        if mode == SHARE:
            for value in (re for re, _ in a):
                share_coverage(coverage, value, shift)
            return outputs, [exponent] * POINTS
        for value in ([] if frame & 2 else a):
            for part, quarters in zip(value, column_quarters(value[1], shift, frame)):
                exact = quarter_value(part, shift, quarters)
                if sat16(exact) == exact:
                    continue
                if mode == FIXED:
                    coverage.hit(f"{FIXED}: saturated")
                elif shift == shift_limits(control)[1]:
                    coverage.hit(f"{name}: saturated at the upper limit")
                else:
                    coverage.hit(f"{name}: saturated below the upper limit")
        if mode == SCALE:
            for bin_name in column_bins(a, shift, frame):
                coverage.hit(bin_name)
            coverage.hit(f"{name}: os {shift}")
            for limit in range(8):
                offset = l1 - (1 << (15 + limit))
                if -1 <= offset <= 1:
                    coverage.hit(f"{name}: L1 2^{15 + limit} {offset:+d}")
    return outputs, [exponent] * POINTS


def column_carry(part, im, shift, frame, quarters_index):
    return quarter_value(part, shift, column_quarters(im, shift, frame)[quarters_index]) - (part >> shift)


# floor of a part at the output step, against the 16-bit limits
FLOOR_EDGES = {(32767, 1): "floor 2^15 - 1 rounds to 2^15, saturated", (32768, 0): "floor 2^15, saturated",
               (-32769, 1): "floor -2^15 - 1 rounds to -2^15", (-32769, 0): "floor -2^15 - 1, saturated",
               (-32770, 1): "floor -2^15 - 2 rounds to -2^15 - 1, saturated"}


def column_bins(a, shift, frame):
    """coverage names that the outputs a of an inverse column block reach"""
    kind = FRAME_CLASSES[frame]
    names = {f"column {kind}: os {shift}"}
    if kind == "whole":
        names.add(f"column whole: in_frame {frame}")
        for re, _ in a:
            whole = re << (7 - shift)
            if whole < -(1 << 15):
                names.add("column whole: negative beyond 16 bits")
            if whole >= 1 << 15:
                names.add("column whole: positive beyond 16 bits")
        return names
    for re, im in a:
        for index, (part_name, part) in enumerate((("re", re), ("im", im))):
            low = part & ((1 << shift) - 1)
            carry = column_carry(part, im, shift, frame, index)

            # an imaginary neighbour has sticky bits of its own
            def neighbour(delta):
                other = part + delta
                return column_carry(other, im if index == 0 else other, shift, frame, index)

            if carry and low > 0 and not neighbour(-1):
                names.add(f"column {kind} {part_name}: carry at the constant, os {shift}")
            if not carry and low < (1 << shift) - 1 and neighbour(1):
                names.add(f"column {kind} {part_name}: one short of the carry, os {shift}")
            exact = quarter_value(part, shift, column_quarters(im, shift, frame)[index])
            if exact > 32767:
                names.add(f"column {kind} {part_name}: saturated high")
            if exact < -32768:
                names.add(f"column {kind} {part_name}: saturated low")
            edge = FLOOR_EDGES.get((part >> shift, carry))
            if edge is not None:
                names.add(f"column {part_name}: {edge}")
        if kind == "upper" and shift >= 3 and im & ((1 << shift) - 1) == 3 << (shift - 3):
            names.add(f"column upper im: highest sticky bit alone, os {shift}")
    return names


def column_required():
    names = [f"column {kind}: os {shift}" for kind in ("lower", "upper", "whole") for shift in range(8)]
    names += ["column whole: in_frame 2", "column whole: in_frame 3", "column whole: negative beyond 16 bits",
              "column whole: positive beyond 16 bits"]
    for kind in ("lower", "upper"):
        for part_name in ("re", "im"):
            for shift in range(2, 8):
                names.append(f"column {kind} {part_name}: carry at the constant, os {shift}")
                names.append(f"column {kind} {part_name}: one short of the carry, os {shift}")
            names.append(f"column {kind} {part_name}: saturated high")
            names.append(f"column {kind} {part_name}: saturated low")
    names += [f"column upper im: highest sticky bit alone, os {shift}" for shift in range(3, 8)]
    names += [f"column {part_name}: {edge}" for part_name in ("re", "im") for edge in FLOOR_EDGES.values()]
    for first in ("lower", "upper", "whole"):
        for second in ("lower", "upper", "whole"):
            if first != second:
                names.append(f"column {first} block then in_frame {second}")
    return names


SHARE_LIMITS = {SHARE_HIGH: "2^17 - 1 kept", SHARE_HIGH + 1: "2^17 saturated", SHARE_LOW: "-2^17 kept",
                SHARE_LOW - 1: "-2^17 - 1 saturated"}


def share_coverage(coverage, value, shift):
    rounded = rnde(value, shift)
    low = value & ((1 << shift) - 1)
    odd = rnd(value, shift) & 1
    if shift >= 2 and low == 3 << (shift - 2) and odd:
        coverage.hit(f"{SHARE}: half and highest sticky bit at os {shift}, odd")
    if shift >= 2 and low == (1 << (shift - 1)) + 1 and odd:
        coverage.hit(f"{SHARE}: half and lowest sticky bit at os {shift}, odd")
    if share_tie(value, shift):
        coverage.hit(f"{SHARE}: tie rounded {'down' if rnd(value, shift) & 1 else 'up'}")
        coverage.hit(f"{SHARE}: tie at os {shift}")
        if rounded == SHARE_HIGH + 1:
            coverage.hit(f"{SHARE}: tie to 2^17, saturated")
    if rounded in SHARE_LIMITS:
        coverage.hit(f"{SHARE}: {SHARE_LIMITS[rounded]}")
    if rounded > SHARE_HIGH:
        coverage.hit(f"{SHARE}: saturated high")
    elif rounded < SHARE_LOW:
        coverage.hit(f"{SHARE}: saturated low")
    elif sat16(rounded) != rounded:
        coverage.hit(f"{SHARE}: beyond 16 bits")


def transform_exact(block, inverse):
    # the same stages with exact twiddles and no rounding
    a = [complex(re, im) for re, im in block]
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
        return numpy.fft.ifft(spectrum) * POINTS
    spectrum = numpy.fft.fft(x)
    return numpy.array([spectrum[bitrev(n)] for n in range(POINTS)])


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
    full = input_limits(inverse)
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


def random_block(kind, rng, shift, inverse, bits=16):
    low, high = input_limits(inverse)
    if kind == "boundary":
        # an impulse at position 0 gives v in every output, placed about the saturation limits
        base = 1 << (bits - 1 + shift)
        value = rng.choice((base, -base)) + rng.randint(-2, 2)
        value = max(low, min(high, value))
        return [(value, rng.choice((value, -value - 1))) if n == 0 else (0, 0) for n in range(POINTS)]
    if kind == "full":
        return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(POINTS)]
    if kind == "small":
        return [(rng.randint(-16, 15), rng.randint(-16, 15)) for _ in range(POINTS)]
    if kind == "minimum":
        return [(low, low)] * POINTS
    if kind == "maximum":
        return [(high, high)] * POINTS
    if kind == "extremes":
        return [(rng.choice((low, high)), rng.choice((low, high))) for _ in range(POINTS)]
    if kind == "alternating":
        return [((low, high) if n % 2 else (high, low)) for n in range(POINTS)]
    if kind == "real":
        return [(rng.randint(low, high), 0) for _ in range(POINTS)]
    if kind == "impulse":
        position = rng.randrange(POINTS)
        value = (rng.choice((low, high)), rng.choice((low, high)))
        return [value if n == position else (0, 0) for n in range(POINTS)]
    if kind == "tone":
        bin_index = rng.randrange(POINTS)
        amplitude = rng.randint(1, high)
        return [(round(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS)),
                 round(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS))) for n in range(POINTS)]
    if kind == "power":
        scale = 1 << rng.randrange(INPUT_BITS)
        return [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(POINTS)]
    return [(0, 0)] * POINTS


KINDS = ["full", "small", "minimum", "maximum", "extremes", "alternating", "real", "impulse", "tone", "power", "zero",
         "boundary"]


def impulse_block(value, rng):
    # an inverse engine gives the value of an impulse at position 0 in every output
    return [(value, rng.randint(-(1 << 18), (1 << 18) - 1)) if n == 0 else (0, 0) for n in range(POINTS)]


def share_block(rng, shift, low_bits, odd):
    # an impulse whose bits below os are low_bits, so every output has them, and whose
    # rnd is odd or even as asked
    low, high = input_limits(True)
    step = 1 << shift
    while True:
        value = rng.randrange(low // step, (high + 1) // step) * step + low_bits
        if rnd(value, shift) & 1 == odd:
            return impulse_block(value, rng)


def limit_block(rng, target, shift, tie):
    # output 0 at target (less one half for a tie) times 2^os: an impulse where it fits,
    # else a constant block u, whose output 0 is 16 u, or none
    low, high = input_limits(True)
    value = (target << shift) - (1 << (shift - 1) if tie else 0)
    if low <= value <= high:
        return impulse_block(value, rng)
    if value % POINTS == 0 and low <= value // POINTS <= high:
        return [(value // POINTS, 0)] * POINTS
    return None


def l1_block(rng, l1, inverse):
    # 32 parts of random size and sign that add up to exactly l1
    low, high = input_limits(inverse)
    cuts = sorted(rng.randint(0, l1) for _ in range(31))
    sizes = [b - a for a, b in zip([0] + cuts, cuts + [l1])]
    excess = sum(max(0, size - high) for size in sizes)
    sizes = [min(size, high) for size in sizes]
    while excess:
        index = rng.randrange(32)
        room = min(high - sizes[index], excess)
        sizes[index] += room
        excess -= room
    parts = [size if rng.random() < 0.5 else -size for size in sizes]
    return [(parts[2 * n], parts[2 * n + 1]) for n in range(POINTS)]


def saturating_block(rng, filter_exponent):
    # every sample the same, so output 0 carries 16 times the sample and the rest is zero
    highest = shift_limits(filter_exponent)[1]
    value = (1 << 18) - 1
    if highest < 7 and rng.random() < 0.5:
        value = -(1 << 18)
    return [(value, rng.choice((1, -1)))] * POINTS


def bin_block(k, target_re, target_im):
    """u (-j)^(-k m / 4) with an impulse v at 0, for k = 0, 4, 8 or 12, whose forward output at
    bin k is exactly 16 u + v and every other output v"""
    rotation = {0: (1, 0), 4: (0, 1), 8: (-1, 0), 12: (0, -1)}[k]
    u = (target_re >> 4, target_im >> 4)
    block = []
    value = u
    for _ in range(POINTS):
        block.append(value)
        value = (value[0] * rotation[0] - value[1] * rotation[1], value[0] * rotation[1] + value[1] * rotation[0])
    block[0] = (u[0] + (target_re & 15), u[1] + (target_im & 15))
    low, high = input_limits(False)
    assert all(low <= part <= high for pair in block for part in pair)
    assert engine(block, False, twiddle_table())[bitrev(k)] == (target_re, target_im)
    return block


def sum_block(target_re, target_im):
    return bin_block(0, target_re, target_im)


def row_target(rng, e, kc, part, short):
    """a sample for bin kc that takes exponent e, whose given part meets the carry of its rounding
    constant or falls one short of it"""
    low = -(1 << (18 + e))
    high = (1 << (18 + e)) - (1 << (4 + e))
    shift = 4 + e
    quarter = 1 << (shift - 2)
    constants = (ROW_QUARTERS_RE[kc] * quarter, ROW_QUARTERS_IM[kc] * quarter - (1 if kc >= 9 else 0))
    while True:
        value = [rng.randrange(low, high), rng.randrange(low, high)]
        value[part] -= (value[part] + constants[part] + short) % (1 << shift)
        if low <= value[part] < high and row_exponent(value) == e:
            return value


def row_carry_target(rng, e, part, low_bits):
    """a sample that takes exponent e, whose given part rounds up from a value with low_bits in the
    ten bits above the output step's quarters"""
    shift = 4 + e
    while True:
        high = rng.choice((1, -1)) * (1 << 13) + 1024 * rng.randrange(-8, 8)
        high = high - high % 1024 + low_bits
        value = [rng.randrange(-(1 << (18 + e)), (1 << (18 + e)) - (1 << shift)) for _ in range(2)]
        value[part] = (high << shift) + (3 << (shift - 2)) + rng.randrange(1 << (shift - 2))
        if row_exponent(value) == e:
            return value


def column_l1_block(rng, shift):
    """a random block and an f under which its column block takes this os"""
    f = rng.choice([f for f in range(8) if shift_limits(f)[0] <= shift <= shift_limits(f)[1]])
    lowest, highest = shift_limits(f)
    bottom = 0 if shift == lowest else 1 << (14 + shift)
    top = (1 << (15 + shift)) - 1 if shift < highest else 31 * ((1 << 18) - 1)
    return f, l1_block(rng, rng.randint(bottom, top), True)


def column_search(rng, table, wanted, shift, frames):
    # most column bins need low bits that random blocks give at a rate of about 16 / 2^os
    for _ in range(20000):
        f, block = column_l1_block(rng, shift)
        frame = rng.choice(frames)
        if wanted in column_bins(engine(block, True, table), block_shift(block, f)[0], frame):
            return ("column", SCALE, f, block, frame)
    raise RuntimeError(f"no block found for {wanted}")


def column_edge_block(rng, frame, part, floor_value, carry):
    """a constant block u with an impulse v at 0, whose output 0 is 16 u + v, placed so that the
    given part's floor at the step is floor_value and its rounding carries or not; the large
    L1 selects os = 9 - f, the highest"""
    shift = rng.randint(2, 6)
    target = (floor_value << shift) + ((1 << shift) - 1 if carry else 0)
    values = [target, rng.randint(-1000, 1000)]
    if part:
        values.reverse()
    constant = [value >> 4 for value in values]
    block = [tuple(constant)] * POINTS
    block[0] = tuple(value - 15 * (value >> 4) for value in values)
    return ("column edge", SCALE, 9 - shift, block, frame)


def make_plan(inverse, block_scale, blocks, rng, table):
    modes = engine_modes(inverse, block_scale)
    general = []
    for index in range(blocks):
        kind = KINDS[index % len(KINDS)]
        control = (index // len(KINDS)) % 8 if index < 8 * len(KINDS) else rng.randrange(8)
        general.append((kind, rng.choice(modes), control, None, rng.randrange(4)))

    special = []
    if inverse:
        for shift in range(8):
            # a tie or a near tie whose rnd is odd shows a fault of the tie logic
            if shift > 0:
                for odd in (0, 0, 1, 1):
                    special.append(("tie", SHARE, shift, share_block(rng, shift, 1 << (shift - 1), odd)))
            if shift > 1:
                for _ in range(2):
                    special.append(("near tie", SHARE, shift, share_block(rng, shift, 3 << (shift - 2), 1)))
                    special.append(("near tie", SHARE, shift, share_block(rng, shift, (1 << (shift - 1)) + 1, 1)))
            for target in SHARE_LIMITS:
                for tie in (False, True) if shift > 0 else (False,):
                    block = limit_block(rng, target, shift, tie)
                    if block is not None:
                        special.append(("limit", SHARE, shift, block))
    if not inverse:
        # output 0 of a constant block u with an impulse v at 0 is 16 u + v, and every other output v
        special.append(("column limit", FIXED, 0, sum_block(-(1 << 22), 0)))
        special.append(("column limit", FIXED, 0, sum_block((1 << 22) - 16, 0)))
    if block_scale and not inverse:
        for e in range(4):
            low = -(1 << (18 + e))
            high = (1 << (18 + e)) - (1 << (4 + e))
            for edge in (low, low - 1, high - 1, high):
                other = rng.randrange(low, high)
                for pair in ((edge, other), (other, edge), (edge, edge)):
                    special.append(("row edge", SCALE, rng.randrange(8), sum_block(*pair)))
            # every rounding constant at its carry and one short of it
            for kc in (0, 4, 8, 12):
                for part in (0, 1):
                    for short in (0, 1):
                        special.append(("row carry", SCALE, rng.randrange(8),
                                        bin_block(kc, *row_target(rng, e, kc, part, short))))
            # a carry that passes the low ten bits of the output, or ends just below them
            for kc in (0, 4, 8, 12):
                for part in (0, 1):
                    for low_bits in (511, 1023):
                        special.append(("row carry", SCALE, rng.randrange(8),
                                        bin_block(kc, *row_carry_target(rng, e, part, low_bits))))
            # random blocks whose outputs mostly take this e
            for _ in range(40):
                scale = 1 << min(18, 15 + e)
                special.append(("row level", SCALE, rng.randrange(8),
                                [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(POINTS)]))
        special.append(("row beyond", SCALE, 0, sum_block((1 << 21) + 12345, -(1 << 21) - 999)))
    if block_scale and inverse:
        for f in scale_controls(inverse):
            lowest, highest = shift_limits(f)
            for shift in range(lowest, highest + 1):
                for offset in (-1, 0, 1):
                    special.append(("l1", SCALE, f, l1_block(rng, (1 << (15 + shift)) + offset, inverse)))
                # random L1 within the range that selects this os
                bottom = 0 if shift == lowest else 1 << (14 + shift)
                top = (1 << (15 + shift)) - 1 if shift < highest else 31 * ((1 << 18) - 1)
                for _ in range(4):
                    special.append(("l1", SCALE, f, l1_block(rng, rng.randint(bottom, top), inverse)))
            special.append(("saturating", SCALE, f, saturating_block(rng, f), rng.randrange(2)))
            # a constant block 16 below a threshold, whose output 0 rounds up to 2^15
            shift = max(lowest, 5)
            if shift < highest:
                value = ((1 << (15 + shift)) - 16) // 16
                special.append(("rounding", SCALE, f, [(value, 0)] * POINTS))
    special = [entry + (rng.randrange(4),) if len(entry) == 4 else entry for entry in special]
    if block_scale and inverse:
        for shift in range(8):
            for frame in range(4):
                wanted = f"column {FRAME_CLASSES[frame]}: os {shift}"
                special.append(column_search(rng, table, wanted, shift, (frame,)))
        for shift in range(2, 8):
            for kind, frame in (("lower", 0), ("upper", 1)):
                for part_name in ("re", "im"):
                    for edge in ("carry at the constant", "one short of the carry"):
                        wanted = f"column {kind} {part_name}: {edge}, os {shift}"
                        for _ in range(2):
                            special.append(column_search(rng, table, wanted, shift, (frame,)))
        for shift in range(3, 8):
            for _ in range(2):
                special.append(column_search(rng, table, f"column upper im: highest sticky bit alone, os {shift}",
                                             shift, (1,)))
        for frame in (0, 1):
            for part in (0, 1):
                for floor_value, carry in FLOOR_EDGES:
                    special.append(column_edge_block(rng, frame, part, floor_value, carry))
    rng.shuffle(special)

    # special blocks alternate with general ones, so modes change from block to block
    plan = []
    while general or special:
        if general:
            plan.append(general.pop(0))
        if special:
            plan.append(special.pop(0))
    return plan


def make_cycles(inverse, block_scale, blocks, seed, table, coverage):
    rng = random.Random(seed)
    plan = make_plan(inverse, block_scale, blocks, rng, table)

    # a reset cuts a block after some of its samples, and the next block starts at count 0
    # and never a special block, so that their coverage is kept
    cut = {}
    general = [index for index in range(2, len(plan) - 2) if plan[index][3] is None]
    if len(general) >= 3:
        for index in rng.sample(general, 3):
            cut[index] = rng.randrange(POINTS)

    cycles = []
    segment_inputs = []
    segment_outputs = []
    previous_mode = [None]
    previous_column = [None]

    def reset(length):
        for _ in range(length):
            cycles.append({"rst_n": 0, "in_re": 0, "in_im": 0, "in_shift": 0, "in_frame": 0, "in_scale": 0,
                           "in_share": 0, "in_tag": 0, "check": CHECK_TAG, "out_re": 0, "out_im": 0,
                           "out_exponent": 0, "out_tag": 0, "out_share": 0})
        segment_inputs.clear()
        segment_outputs.clear()
        previous_mode[0] = None
        previous_column[0] = None

    def emit(re, im, mode, control, scale, share, tag, frame):
        segment_inputs.append((re, im, mode, control, tag))
        if len(segment_inputs) % POINTS == 0:
            block = segment_inputs[-POINTS:]
            result, exponent = transform([(s[0], s[1]) for s in block], inverse, mode, control, table, coverage,
                                         frame)
            if previous_mode[0] is not None and previous_mode[0] != mode:
                coverage.hit(f"{previous_mode[0]} block then {mode} block")
            if scale and not block_scale:
                coverage.hit("in_scale asserted and ignored")
            column = inverse and mode == SCALE
            if frame and not column:
                coverage.hit(f"in_frame {frame} ignored in a {mode} block")
            # a frame taken at the wrong point comes from the next block, whatever its mode
            if previous_column[0] is not None and previous_column[0] != FRAME_CLASSES[frame]:
                coverage.hit(f"column {previous_column[0]} block then in_frame {FRAME_CLASSES[frame]}")
            previous_mode[0] = mode
            previous_column[0] = FRAME_CLASSES[frame] if column else None
            for n in range(POINTS):
                segment_outputs.append((mode, result[n], exponent[n], block[n][4]))
        cycle = {"rst_n": 1, "in_re": re, "in_im": im, "in_shift": control, "in_frame": frame, "in_scale": scale,
                 "in_share": share, "in_tag": tag, "out_re": 0, "out_im": 0, "out_share": 0}
        index = len(segment_inputs) - LATENCY
        if index < 0:
            cycle.update(check=CHECK_TAG, out_exponent=0, out_tag=0)
        else:
            out_mode, result, out_exponent, out_tag = segment_outputs[index]
            # out_re and out_im of a share block are free, as is out_share of any other
            if out_mode == SHARE:
                cycle.update(check=CHECK_SHARE, out_share=result)
            else:
                cycle.update(check=CHECK_ALL, out_re=result[0], out_im=result[1])
            cycle.update(out_exponent=out_exponent, out_tag=out_tag)
        cycles.append(cycle)

    reset(3)
    for index, (kind, mode, control, block, frame) in enumerate(plan):
        if block is None:
            block = random_block(kind, rng, control if mode != SCALE else 0, inverse, 18 if mode == SHARE else 16)
        # without block scaling in_scale must have no effect
        scale = int(mode == SCALE) if block_scale else rng.randrange(2)
        # nor in_share in a forward engine
        share = int(mode == SHARE) if inverse else rng.randrange(2)
        length = cut.get(index, POINTS)
        if share and not inverse and length == POINTS:
            coverage.hit("in_share asserted and ignored")
        # the engine takes in_shift, in_frame, in_scale, in_share and in_tag once per block, as the top drives them
        tag = rng.randrange(1 << TAG_WIDTH)
        for re, im in block[:length]:
            emit(re, im, mode, control, scale, share, tag, frame)
        if index in cut:
            reset(rng.randint(1, 3))

    # flush samples carry tag 0 and move the last block out
    for _ in range(LATENCY):
        emit(0, 0, FIXED, 0, 0, 0, 0, 0)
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
            block = random_block(kind, rng, rng.randrange(8), inverse)
            reference = numpy_reference(block, inverse)
            exact = transform_exact(block, inverse)
            fixed = engine(block, inverse, table)
            size = sum(abs(complex(re, im)) for re, im in block)
            limit = 2 * quantization * size + 12 * math.sqrt(0.5)
            worst_exact = max(worst_exact, max(abs(exact[n] - reference[n]) for n in range(POINTS)))
            error = max(abs(complex(*fixed[n]) - reference[n]) for n in range(POINTS))
            worst_ratio = max(worst_ratio, error / limit)
    return worst_exact, worst_ratio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inverse", type=int, choices=(0, 1), required=True)
    parser.add_argument("--block-scale", type=int, choices=(0, 1), default=0)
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

    coverage = Coverage(options.inverse, options.block_scale)
    cycles = make_cycles(options.inverse, options.block_scale, options.blocks, options.seed, table, coverage)
    print(f"coverage of checked blocks, inverse {options.inverse}, block scale {options.block_scale}")
    missing = coverage.report()
    if missing:
        print(f"coverage missing: {', '.join(missing)}")
        status = 1
    with open(options.vectors, "w") as handle:
        handle.write(f"{len(cycles):0{WORD_BITS // 4}x}\n")
        for cycle in cycles:
            handle.write(f"{pack(cycle):0{WORD_BITS // 4}x}\n")
    print(f"{len(cycles)} cycles written to {options.vectors}")
    return status


if __name__ == "__main__":
    sys.exit(main())
