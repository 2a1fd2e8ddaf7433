#!/usr/bin/env python3
"""Expected window spectra for the ingress unit test.

Writes one hex word per line: for each window, its 16 coefficients w[n] and
then W[k] for k = 0 to 15 as {im, re}, following the window spectrum of the
Datapath arithmetic chapter. W[k] is clamped to 16 bits, which only the
all-ones window needs.
"""

import math
import random
import sys


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def twiddle(n):
    return (round(2**14 * math.cos(2 * math.pi * n / 16)),
            round(-(2**14) * math.sin(2 * math.pi * n / 16)))


def clamp16(value):
    return max(-32768, min(32767, value))


def spectrum(window):
    table = [twiddle(n) for n in range(16)]
    result = []
    for k in range(16):
        real = sum(window[c] * table[(k * c) % 16][0] for c in range(16))
        imag = sum(window[c] * table[(k * c) % 16][1] for c in range(16))
        result.append((clamp16(rnd(real, 19)), clamp16(rnd(imag, 19))))
    return result


def windows():
    generator = random.Random(7)
    default = [min(65535, round(2**16 * math.sin(math.pi * (n + 0.5) / 16) ** 2)) for n in range(16)]
    # a window that sums to unity at 50% overlap, but is not symmetric
    half = [generator.randrange(0, 65537) for _ in range(8)]
    overlap = [min(65535, value) for value in half] + [65536 - value for value in half]
    overlap = [min(65535, value) for value in overlap]
    return [
        default,
        overlap,
        [generator.randrange(0, 65536) for _ in range(16)],
        [generator.randrange(0, 65536) for _ in range(16)],
        [65535] * 16,
        [0] * 16,
        [65535 if n % 2 == 0 else 0 for n in range(16)],
        [1 << (n % 16) for n in range(16)],
    ]


def main():
    lines = []
    for window in windows():
        lines += [f"{value:08x}" for value in window]
        for real, imag in spectrum(window):
            lines.append(f"{(imag & 0xFFFF) << 16 | (real & 0xFFFF):08x}")
    with open(sys.argv[1], "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
