#!/usr/bin/env python3
"""Bit-exact reference of decon_filter and vector generator for its unit testbench.

The arithmetic follows the sections "Offset spectrum" and "Filter" of the Datapath
arithmetic chapter. The RTL computes the Newton step from two tables, merges the two final
roundings into one shift, keeps OW and A modulo 2^22 and forms k rnd(P, 11) from two shifted
terms; these rearrangements, and every width that the RTL gives an intermediate, are checked on
each bin, so a vector that would break one stops the generator.
"""

import argparse
import math
import os
import random

# Laplacian spectrum, round(65536 (2 - 2 cos(2 pi k / 16)))
LAPLACIAN = [0, 9977, 38390, 80913, 131072, 181231, 223754, 252167,
             262144, 252167, 223754, 181231, 131072, 80913, 38390, 9977]

# round(2^16 / (1 + (i + 0.5) / 64)) = round(2^23 / (129 + 2 i)), never a tie
SEED = [(2 ** 24 // (129 + 2 * i) + 1) // 2 for i in range(64)]

# op codes of the stimulus file
OP_SAMPLE = 1
OP_IDLE = 2
OP_OTF_WRITE = 3
OP_WINDOW = 4
OP_END = 15

# how often the corner cases occur in the generated vectors
statistics = {}


def clear_statistics():
    statistics.clear()
    statistics.update({"bins": 0, "bypass": 0, "floor": 0, "D below 2^14": 0, "zero H": 0, "saturated high": 0,
                       "saturated low": 0, "X beyond 16 bits": 0, "p min": 99, "p max": 0,
                       "A 2^21 - 1": 0, "A -2^21": 0, "A 2^20 and above": 0, "A +-524160": 0,
                       "OW beyond 22 bits": 0, "k4 A 2^21 - 4": 0, "k4 A -2^21": 0,
                       "rnd(P, 11) tie": 0})
    for k in range(5):
        statistics[f"k{k} filtered"] = 0
        statistics[f"k{k} bypass"] = 0
    for f in range(8):
        statistics[f"f{f}"] = 0
    for e in range(9):
        statistics[f"e{e}"] = 0
    for f in range(1, 8):
        statistics[f"ties f{f} down"] = 0
        statistics[f"ties f{f} up"] = 0


clear_statistics()


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rnde(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    twice_rest = 2 * (value - (quotient << shift))
    if twice_rest > 1 << shift:
        return quotient + 1
    if twice_rest < 1 << shift:
        return quotient
    return quotient + (quotient & 1)


def sat19(value):
    return max(-262144, min(262143, value))


def bitrev(index):
    return int(f"{index & 15:04b}"[::-1], 2)


def signed_fits(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} = {value} does not fit {bits} signed bits")


def unsigned_fits(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit {bits} unsigned bits")


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def offset_spectrum(w_row, w_column, offset_code):
    """OW = k rnd(W[kr] W[kc], 11), and the same value as the RTL forms it, modulo 2^22"""
    if not 0 <= offset_code <= 4:
        raise ValueError(f"offset code {offset_code} is not 0 to 4")
    product = complex_multiply(w_row, w_column)
    offset = tuple(offset_code * rnd(part, 11) for part in product)
    for i in range(2):
        # the RTL keeps bits 11 to 32 of P + 2^10 and adds R for bit 0 of k, 2 R or 4 R for bits 1 and 2
        rounded = to_unsigned(product[i] + 1024, 33) >> 11
        single = rounded if offset_code & 1 else 0
        multiple = (rounded << 1 if offset_code & 2 else 0) | (rounded << 2 if offset_code & 4 else 0)
        if to_signed(single + multiple, 22) != to_signed(offset[i], 22):
            raise ValueError("the offset of the RTL differs from the specification")
    return offset


X_LOW = -(1 << 20)
X_HIGH = (1 << 20) - 1


def clip_x(value):
    return max(X_LOW, min(X_HIGH, value))


def offset_fits(x, offset):
    return all(-(1 << 21) <= x[i] + offset[i] < 1 << 21 for i in range(2))


def filter_bin(x, filter_exponent, w_row, w_column, h, gamma, laplacian, bypass, offset_code=0, seeds=SEED):
    """One bin: x is a pair of 21-bit integers, w_row, w_column, h pairs of 16-bit integers, offset_code is k."""
    offset = offset_spectrum(w_row, w_column, offset_code)
    a = tuple(x[i] + offset[i] for i in range(2))
    for i in range(2):
        signed_fits(x[i], 21, "X")
        signed_fits(a[i], 22, "A")
        if to_signed(x[i] + to_signed(offset[i], 22), 22) != a[i]:
            raise ValueError("A modulo 2^22 differs from A")

    statistics["bins"] += 1
    statistics[f"k{offset_code} {'bypass' if bypass else 'filtered'}"] += 1
    if offset_code:
        statistics["rnd(P, 11) tie"] += sum(part % 2048 == 1024 for part in complex_multiply(w_row, w_column))
    for i in range(2):
        statistics["A 2^21 - 1"] += a[i] == (1 << 21) - 1
        statistics["A -2^21"] += a[i] == -(1 << 21)
        statistics["A 2^20 and above"] += abs(a[i]) >= 1 << 20
        statistics["A +-524160"] += abs(a[i]) == 524160
        statistics["OW beyond 22 bits"] += not -(1 << 21) <= offset[i] < 1 << 21
        statistics["k4 A 2^21 - 4"] += offset_code == 4 and a[i] == (1 << 21) - 4
        statistics["k4 A -2^21"] += offset_code == 4 and a[i] == -(1 << 21)
    statistics[f"f{filter_exponent}"] += 1
    statistics["X beyond 16 bits"] += any(not -32768 <= part < 32768 for part in x)
    if bypass:
        statistics["bypass"] += 1
        y_quarter = tuple(2 * part for part in a)
        # the RTL reaches Yq = 2 A with Gm = 2^9 and p = 21
        gain = (512, 0)
        position = 21
        exponent = 0
    else:
        power = h[0] * h[0] + h[1] * h[1]
        unsigned_fits(gamma * ((laplacian * laplacian + 128) >> 8), 47, "g q")
        noise = (gamma * ((laplacian * laplacian + 128) >> 8)) >> 12
        statistics["zero H"] += h == (0, 0)
        statistics["floor"] += power + noise < 1 << 10
        statistics["D below 2^14"] += power + noise < 1 << 14
        denominator = max(power + noise, 1 << 10)
        unsigned_fits(denominator, 35, "D")
        position = denominator.bit_length() - 1
        statistics["p min"] = min(statistics["p min"], position)
        statistics["p max"] = max(statistics["p max"], position)
        mantissa = ((denominator << 15) >> position) & 0xFFFF
        seed = seeds[(mantissa >> 9) & 63]
        reciprocal = min(65535, rnd(seed * ((1 << 32) - mantissa * seed), 31))

        # the RTL's Newton step, (U - f V) >> 31, and its 16-bit result
        index = (mantissa >> 9) & 63
        offset_table = (seed << 32) - ((1 << 15) + (index << 9)) * seed * seed + (1 << 30)
        unsigned_fits(offset_table, 48, "U")
        if (offset_table - (mantissa & 511) * seed * seed) >> 31 != reciprocal:
            raise ValueError("the Newton step of the RTL differs from the specification")
        unsigned_fits(reciprocal, 16, "r1")

        # gain exponent e, up to 8 more bits of Gm for a small H
        exponent = min(8, max(0, 14 - (abs(h[0]) | abs(h[1])).bit_length()), 34 - position)
        statistics[f"e{exponent}"] += 1
        signed_fits(h[0] * reciprocal + (8192 >> exponent), 33, "H.re r1 + 2^(13 - e)")
        signed_fits(-h[1] * reciprocal + (8192 >> exponent), 33, "-H.im r1 + 2^(13 - e)")
        gain = (rnd(h[0] * reciprocal, 14 - exponent), rnd(-h[1] * reciprocal, 14 - exponent))
        for i in range(2):
            signed_fits(gain[i], 18, "Gm")
        product = complex_multiply(a, gain)
        y_quarter = tuple(rnd(part, position - 13 + exponent) for part in product)

    difference = y_quarter
    unsaturated = tuple(rnde(part, filter_exponent) for part in difference)
    result = tuple(sat19(part) for part in unsaturated)
    for i in range(2):
        statistics["saturated high"] += unsaturated[i] > result[i]
        statistics["saturated low"] += unsaturated[i] < result[i]
        # "up" ties are the ones where half up and half to even differ
        if filter_exponent and difference[i] % (1 << filter_exponent) == 1 << (filter_exponent - 1):
            changed = unsaturated[i] != rnd(difference[i], filter_exponent)
            statistics[f"ties f{filter_exponent} {'up' if changed else 'down'}"] += 1

    # the RTL's rounding: T = (A Gm + R) >> (p - 13 + e) = Yq + 2^(f - 1), then a tie clears bit 0
    product = complex_multiply(a, gain)
    for i in range(2):
        base = (1 << filter_exponent) | 1
        rounding = base << (position - 14 + exponent)
        unsigned_fits(rounding, 28, "R")
        signed_fits(product[i] + rounding, 41, "A Gm + R")
        scaled = (product[i] + rounding) >> (position - 13 + exponent)
        even = scaled >> filter_exponent
        if filter_exponent and scaled % (1 << filter_exponent) == 0:
            even &= ~1
        if even != unsaturated[i]:
            raise ValueError("the rounding of the RTL differs from the specification")
    return result


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Scenario:
    """Operations for the testbench and the outputs that the reference expects."""

    def __init__(self, rng):
        self.rng = rng
        self.operations = []
        self.windows = []
        self.expected = []
        self.otf = [[(0, 0)] * 256 for _ in range(12)]
        self.window = None

    def set_window(self, spectrum):
        self.window = spectrum
        self.windows.append(spectrum)
        self.operations.append(OP_WINDOW << 124 | (len(self.windows) - 1))

    def write_otf(self, zone, bin_index, value):
        self.otf[zone][bin_index] = value
        self.operations.append(OP_OTF_WRITE << 124
                               | bin_index << 64
                               | zone << 40
                               | to_unsigned(value[1], 16) << 16
                               | to_unsigned(value[0], 16))

    def sample(self, real, x, filter_exponent, zone, bypass, gamma, offset_code):
        self.operations.append(OP_SAMPLE << 124
                               | offset_code << 92
                               | filter_exponent << 88
                               | gamma << 72
                               | int(bypass) << 68
                               | zone << 64
                               | int(real) << 60
                               | to_unsigned(x[1], 21) << 32
                               | to_unsigned(x[0], 21))

    def idle(self, count=1):
        for _ in range(count):
            self.operations.append(OP_IDLE << 124)

    def flush(self, count):
        for _ in range(count):
            x = (self.rng.randrange(X_LOW, X_HIGH + 1), self.rng.randrange(X_LOW, X_HIGH + 1))
            self.sample(False, x, self.rng.randrange(8), self.rng.randrange(16), self.rng.random() < 0.5,
                        self.rng.randrange(65536), self.rng.randrange(8))

    def fitted(self, offset_code, samples):
        """the samples with those bins replaced whose A would leave 22 bits, or None if one cannot be fitted"""
        fitted = []
        for t in range(256):
            offset = offset_spectrum(self.window[bitrev(t % 16)], self.window[bitrev(t // 16)], offset_code)
            x = samples[t]
            if not offset_fits(x, offset):
                target = [self.rng.randrange(-(1 << 20), 1 << 20) for _ in range(2)]
                x = tuple(clip_x(target[i] - offset[i]) for i in range(2))
            if not offset_fits(x, offset):
                # a large offset, brought to the nearer end of A
                target = [max(-(1 << 21), min((1 << 21) - 1, part)) for part in offset]
                x = tuple(clip_x(target[i] - offset[i]) for i in range(2))
                if not offset_fits(x, offset):
                    return None
            fitted.append(x)
        return fitted

    def tile(self, zone, bypass, gamma, filter_exponents, samples, offset_code, gaps=0.0):
        # a window beyond the legal range can need a lower k
        while True:
            fitted = self.fitted(offset_code, samples)
            if fitted is not None:
                break
            offset_code //= 2
        for t in range(256):
            kr = bitrev(t % 16)
            kc = bitrev(t // 16)
            filter_exponent = filter_exponents[t // 16]
            x = fitted[t]
            h = self.otf[zone][t] if zone < 12 else (0, 0)
            laplacian = LAPLACIAN[kr] + LAPLACIAN[kc]
            y = filter_bin(x, filter_exponent, self.window[kr], self.window[kc], h, gamma, laplacian, bypass,
                           offset_code)
            self.expected.append(filter_exponent << 56
                                 | to_unsigned(y[1], 19) << 32
                                 | to_unsigned(y[0], 19))
            self.sample(True, x, filter_exponent, zone, bypass, gamma, offset_code)
            if gaps and self.rng.random() < gaps:
                self.idle(self.rng.randrange(1, 4))

    def write_files(self, directory):
        self.operations.append(OP_END << 124)
        with open(os.path.join(directory, "filter_operations.hex"), "w") as file:
            for operation in self.operations:
                file.write(f"{operation:032x}\n")
        with open(os.path.join(directory, "filter_windows.hex"), "w") as file:
            for spectrum in self.windows:
                word = 0
                for k, (re, im) in enumerate(spectrum):
                    word |= (to_unsigned(im, 16) << 16 | to_unsigned(re, 16)) << (32 * k)
                file.write(f"{word:0128x}\n")
        with open(os.path.join(directory, "filter_expected.hex"), "w") as file:
            for value in self.expected:
                file.write(f"{value:016x}\n")


def sine_squared_spectrum():
    """W[k] of the default window, computed as the Window section gives it."""
    window = [min(65535, round(65536 * math.sin(math.pi * (n + 0.5) / 16) ** 2))
              for n in range(16)]
    twiddle = [(round(16384 * math.cos(2 * math.pi * n / 16)),
                round(-16384 * math.sin(2 * math.pi * n / 16))) for n in range(16)]
    spectrum = []
    for k in range(16):
        re = sum(window[c] * twiddle[(k * c) % 16][0] for c in range(16))
        im = sum(window[c] * twiddle[(k * c) % 16][1] for c in range(16))
        spectrum.append((rnd(re, 19), rnd(im, 19)))
    return spectrum


def random_spectrum(rng, style):
    if style == "extreme":
        return [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(16)]
    if style == "corner":
        return [(-32768, -32768)] * 16
    return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(16)]


def random_otf(rng, style):
    values = []
    for t in range(256):
        if style == "legal":
            # |H| at most 1, H(0, 0) = 1
            while True:
                re = rng.randrange(-16384, 16385)
                im = rng.randrange(-16384, 16385)
                if re * re + im * im <= 16384 * 16384:
                    break
            if t == 0:
                re, im = 16384, 0
        elif style == "sparse":
            choice = rng.random()
            if choice < 0.5:
                re, im = 0, 0
            elif choice < 0.7:
                re, im = rng.randrange(-4, 5), rng.randrange(-4, 5)
            else:
                re, im = rng.randrange(-512, 513), rng.randrange(-512, 513)
        elif style == "extreme":
            re, im = rng.choice([(-16384, -16384), (-32768, -32768), (32767, -32768),
                                 (-32768, 0), (0, 32767), (16384, 0), (0, 0)])
        else:
            re, im = rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
        values.append((re, im))
    return values


def random_samples(rng, style):
    if style == "full":
        return [(rng.choice([X_LOW, X_HIGH]), rng.choice([X_LOW, X_HIGH])) for _ in range(256)]
    if style == "small":
        return [(rng.randrange(-64, 65), rng.randrange(-64, 65)) for _ in range(256)]
    if style == "zero":
        return [(0, 0)] * 256
    if style == "narrow":
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(256)]
    return [(rng.randrange(X_LOW, X_HIGH + 1), rng.randrange(X_LOW, X_HIGH + 1)) for _ in range(256)]


def random_gamma(rng):
    return rng.choice([0, 1, 16, 17, 255, 4096, 65535, rng.randrange(16, 65536),
                       rng.randrange(16, 65536), rng.randrange(65536)])


def reciprocal(mantissa, seeds=SEED):
    seed = seeds[(mantissa >> 9) & 63]
    return min(65535, rnd(seed * ((1 << 32) - mantissa * seed), 31))


def otf_for_mantissa(mantissa):
    """H with gamma = 0 gives D = |H|^2 in [m 2^14, (m + 1) 2^14), so p = 29."""
    low = mantissa << 14
    high = (mantissa + 1) << 14
    re = int((low // 2) ** 0.5)
    while True:
        im = int((high - 1 - re * re) ** 0.5)
        while im * im > high - 1 - re * re:
            im -= 1
        while (im + 1) * (im + 1) <= high - 1 - re * re:
            im += 1
        if re * re + im * im >= low:
            return (re, -im)
        re -= 1


def reciprocal_sweep(rng):
    """Bins that show a seed entry one too high or one too low at the output.

    For every seed entry and both errors, up to two mantissas are taken whose r1 changes with
    the error, and for each a sample is searched whose output changes too. The tile is filled
    up to 256 bins with mantissas of random entries.
    """
    bins = []
    for index in range(64):
        for delta in (1, -1):
            wrong = list(SEED)
            wrong[index] += delta
            bucket = range((1 << 15) + (index << 9), (1 << 15) + ((index + 1) << 9))
            candidates = [m for m in bucket if reciprocal(m) != reciprocal(m, wrong)]
            found = 0
            for mantissa in rng.sample(candidates, len(candidates)):
                h = otf_for_mantissa(mantissa)
                for _ in range(400):
                    x = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                    arguments = (x, 0, (0, 0), (0, 0), h, 0, 624, False)
                    if filter_bin(*arguments) != filter_bin(*arguments, seeds=wrong):
                        bins.append((h, x))
                        found += 1
                        break
                if found == 2:
                    break
            # some errors never change r1, for example entry 40 either way
            if candidates and not found:
                raise RuntimeError(f"no sensitive bin for seed entry {index} {delta:+d}")
    while len(bins) < 256:
        h = otf_for_mantissa(rng.randrange(1 << 15, 1 << 16))
        bins.append((h, (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))))
    rng.shuffle(bins)
    return bins


def rounding_samples(rng):
    """Bypass samples for frames with f = j % 8, ties below frame 8 and limits from it.

    With k = 0 the offset is zero and Yq is 2 X in bypass, so X alone sets the ties of every f from
    2 up and the values on both sides of the sat19 limits where X reaches them.
    """
    samples = []
    for frame in range(16):
        f = frame % 8
        values = []
        if frame < 8 and f >= 2:
            limit = ((1 << 20) >> (f - 2)) // 4
            for index in range(8):
                odd = 4 * rng.randrange(-limit, limit - 1) + (1 if index % 2 else 3)
                values.append(odd << (f - 2))
            values += [values[0] + 1, values[1] - 1]
        else:
            high = (262143 << f) >> 1
            low = -(262144 << f) >> 1
            step = 1 << f
            values += [high, high + step, low, low - step, rng.randrange(X_LOW, X_HIGH + 1) | 1]
        values += [X_HIGH, X_LOW, 0, 1, -1]
        while len(values) < 16:
            values.append(rng.randrange(X_LOW, X_HIGH + 1))
        values = [clip_x(value) for value in values]
        samples += [(value, rng.choice(values)) for value in values]
    return samples


def edge_ends(offset_code):
    """the ends of 22 bits for A = X + OW, 2^21 - 4 at the top for an even k, which keeps the
    cases of an OW that is a multiple of 4"""
    return ((1 << 21) - (1 if offset_code % 2 else 4), -(1 << 21))


def edge_spectrum(rng, offset_code):
    """A window whose bins (0, 1) and (0, 2) let A reach both ends of 22 bits with k = 3 or 4.

    W[0] is real, so the real part of OW at those bins follows W[c].re alone and the imaginary
    part W[c].im alone. Each is searched for an OW that X brings exactly to the end, and every
    other bin stays within reach of X (|OW| below 2^21 + 2^20).
    """
    high, low = edge_ends(offset_code)
    row = 31111
    smallest = {3: 22000, 4: 17000}[offset_code]
    largest = {3: 30000, 4: 27000}[offset_code]

    def part(target):
        sign = 1 if target > 0 else -1
        for value in rng.sample(range(smallest, largest), largest - smallest):
            offset = offset_code * rnd(row * sign * value, 11)
            if X_LOW <= target - offset <= X_HIGH:
                return sign * value
        raise RuntimeError("no window value for an edge of A")

    # W[3] W[3] gives OW beyond 22 bits, which only the sum with X brings back
    spectrum = [(row, 0), (part(high), part(low)), (part(low), part(high)), (27000, 27000)]
    spectrum += [(rng.randrange(-27000, 27001), rng.randrange(-27000, 27001)) for _ in range(12)]
    return spectrum


def edge_samples(rng, spectrum, offset_code):
    """X that puts A at the ends of 22 bits at bins (0, 1), (1, 0), (0, 2) and (2, 0), and near them
    or anywhere at the others"""
    high, low = edge_ends(offset_code)
    samples = []
    for t in range(256):
        kr = bitrev(t % 16)
        kc = bitrev(t // 16)
        offset = offset_spectrum(spectrum[kr], spectrum[kc], offset_code)
        if {kr, kc} == {0, 1}:
            target = (high, low)
        elif {kr, kc} == {0, 2}:
            target = (low, high)
        else:
            target = tuple(rng.choice([high - rng.randrange(64), low + 31 + rng.randrange(64),
                                       rng.randrange(low + 32, high)]) for _ in range(2))
        samples.append(tuple(clip_x(target[i] - offset[i]) for i in range(2)))
    return samples


def tie_spectrum(rng):
    """W[0] odd and real and every other part an odd multiple of 2^10, so that P is a tie of
    rnd(P, 11) in both parts wherever kr or kc is 0"""
    spectrum = [(rng.choice([1, 3, -1, -5]), 0)]
    spectrum += [(1024 + 2048 * rng.randrange(-16, 16), 1024 + 2048 * rng.randrange(-16, 16)) for _ in range(15)]
    return spectrum


def random_filter_exponents(rng, samples):
    """f of each frame, either near the one that the frame's largest X suggests or any value"""
    if rng.random() < 0.5:
        return [rng.randrange(8) for _ in range(16)]
    exponents = []
    for frame in range(16):
        level = max(abs(part) for x in samples[16 * frame:16 * frame + 16] for part in x).bit_length()
        exponents.append(max(0, min(7, level - 15 + rng.randrange(-1, 2))))
    return exponents


def check_coverage():
    missing = [key for key, value in statistics.items() if key not in ("p min", "p max") and value == 0]
    if missing:
        raise RuntimeError("the vectors never reach " + ", ".join(missing))


def build(seed, tiles):
    rng = random.Random(seed)
    scenario = Scenario(rng)

    # every seed entry seen at the output, with a zero window so that A = X
    scenario.set_window([(0, 0)] * 16)
    scenario.flush(4)
    sweep_zone = rng.randrange(12)
    sweep = reciprocal_sweep(rng)
    clear_statistics()
    for t, (h, x) in enumerate(sweep):
        scenario.write_otf(sweep_zone, t, h)
    scenario.tile(sweep_zone, False, 0, [0] * 16, [x for h, x in sweep], rng.randrange(5))
    scenario.flush(40)

    # both ends of A, filtered and in bypass, with k = 3 and k = 4
    for offset_code in (3, 4):
        spectrum = edge_spectrum(rng, offset_code)
        scenario.set_window(spectrum)
        for bypass in (False, True):
            samples = edge_samples(rng, spectrum, offset_code)
            scenario.tile(sweep_zone, bypass, random_gamma(rng), random_filter_exponents(rng, samples), samples,
                          offset_code)
            scenario.flush(rng.randrange(0, 20))
        scenario.flush(40)

    # ties of rnd(P, 11) on both sides of zero
    scenario.set_window(tie_spectrum(rng))
    for bypass, offset_code in ((False, 3), (True, 1)):
        samples = random_samples(rng, "random")
        scenario.tile(sweep_zone, bypass, random_gamma(rng), random_filter_exponents(rng, samples), samples,
                      offset_code)
        scenario.flush(rng.randrange(0, 20))
    scenario.flush(40)

    # configuration while the filter is empty
    scenario.set_window(sine_squared_spectrum())
    zones = rng.sample([zone for zone in range(12) if zone != sweep_zone], 5)
    styles = ["legal", "sparse", "extreme", "random", "legal"]
    valid = {sweep_zone}
    for zone, style in zip(zones, styles):
        for t, value in enumerate(random_otf(rng, style)):
            scenario.write_otf(zone, t, value)
        valid.add(zone)
    scenario.idle(3)

    # the worst case of every operand in one tile: bin (8, 8) is t = 17, and bin (0, 0) holds
    # A = 2 * 64 * 4095, the spectrum of a flat tile of 4095 (and its negative in the imaginary part)
    extreme_zone = zones[2]
    samples = random_samples(rng, "full")
    samples[0] = (1020 << 5, -16380 << 5)
    scenario.tile(extreme_zone, False, 65535, list(range(8)) * 2, samples, 4)
    scenario.flush(rng.randrange(0, 20))

    # zero and tiny H with gamma 0 meet the floor of D
    samples = random_samples(rng, "random")
    scenario.tile(zones[1], False, 0, random_filter_exponents(rng, samples), samples, 0)
    scenario.flush(rng.randrange(0, 20))

    # ties and saturation limits of every filter exponent
    scenario.tile(rng.randrange(12, 16), True, random_gamma(rng), list(range(8)) * 2, rounding_samples(rng), 0)
    scenario.flush(rng.randrange(0, 20))

    # the largest offset in bypass with the legal window
    samples = random_samples(rng, "full")
    scenario.tile(rng.randrange(12, 16), True, random_gamma(rng), random_filter_exponents(rng, samples), samples, 4)
    scenario.flush(rng.randrange(0, 20))

    for index in range(tiles):
        if index == tiles // 2:
            # new window and OTFs once the last tile has left the filter
            scenario.flush(40)
            scenario.set_window(random_spectrum(rng, rng.choice(["random", "extreme", "corner"])))
            zone = rng.choice(sorted(valid))
            for t in rng.sample(range(256), 64):
                scenario.write_otf(zone, t, random_otf(rng, "random")[t])
            zone = rng.choice([z for z in range(12) if z not in valid])
            for t, value in enumerate(random_otf(rng, "legal")):
                scenario.write_otf(zone, t, value)
            valid.add(zone)
            for t in range(256):
                value = (0, 0) if t % 3 else (rng.randrange(-32768, 32768), 0)
                scenario.write_otf(zones[1], t, value)
            scenario.idle(2)

        # the first ten tiles take every offset code filtered and in bypass
        kind = rng.random()
        if index < 10:
            kind = 0.1 if index >= 5 else 0.5
        if kind < 0.15:
            zone = rng.randrange(12, 16)
            bypass = True
        elif kind < 0.25:
            zone = rng.choice([z for z in range(12) if z not in valid] or [0])
            bypass = True
        elif kind < 0.3:
            zone = rng.choice(sorted(valid))
            bypass = True
        else:
            zone = rng.choice(sorted(valid))
            bypass = False
        gamma = random_gamma(rng)
        samples = random_samples(rng, rng.choice(["random", "random", "narrow", "full", "small", "zero"]))
        offset_code = index % 5 if index < 10 else rng.randrange(5)
        scenario.tile(zone, bypass, gamma, random_filter_exponents(rng, samples), samples, offset_code,
                      gaps=0.02 if index % 4 == 3 else 0.0)
        scenario.flush(rng.choice([0, 0, 1, 5, 16, 30]))

    scenario.flush(40)
    check_coverage()
    return scenario


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=24)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    scenario = build(arguments.seed, arguments.tiles)
    scenario.write_files(arguments.out)
    print(f"{len(scenario.operations)} operations, {len(scenario.expected)} expected bins")
    print(", ".join(f"{key} {value}" for key, value in statistics.items()))


if __name__ == "__main__":
    main()
