#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import decon_bitexact  # noqa: E402

LINE_GROUPS = 64
SHARE_LOW = -(1 << 17)
SHARE_HIGH = (1 << 17) - 1

# sums around each region boundary and limit of the line code
CODE_SUMS = (-28675, -28674, -28673, -28672, -28671, -4099, -4098, -4097, -4096, -4095,
             24574, 24575, 24576, 24577, 24578, 73725, 73726, 73727, 73728)
# codes on each side of a region boundary of the value, and the ends
READ_CODES = (0, 1, 12286, 12287, 12288, 12289, 40958, 40959, 40960, 40961, 65534, 65535)
# finished sums around the rounding and both clamp ends
FINISHED_SUMS = (-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 16376, 16377, 16378, 16379, 16380, 16381, 16382, 16383)


def rnde1(value):
    return (value >> 1) + (value & (value >> 1) & 1)


def line_code(total):
    if total < -4096:
        return min(12288, max(0, rnde1(total + 28672)))
    if total < 24576:
        return total + 16384
    return min(65535, max(40960, rnde1(total + 57344)))


def line_value(code):
    if code < 12288:
        return 2 * code - 28672
    if code < 40960:
        return code - 16384
    return 2 * code - 57344


def output_pixel(total):
    return min(4095, max(0, (total + 2) >> 2))


def cross_check(generator):
    """this reference against the bit-exact model: every code, every 19-bit sum and a random set beyond"""
    codes = np.arange(1 << 16)
    ours = np.array([line_value(int(code)) for code in codes])
    if not np.array_equal(ours, decon_bitexact.line_value(codes)):
        raise SystemExit("ERROR line_value differs from the bit-exact model")
    sums = np.arange(-(1 << 18), 1 << 18)
    sums = np.concatenate([sums, np.array([generator.randint(-(1 << 40), 1 << 40) for _ in range(20000)])])
    ours = np.array([line_code(int(total)) for total in sums])
    if not np.array_equal(ours, decon_bitexact.line_code(sums)):
        raise SystemExit("ERROR line_code differs from the bit-exact model")
    ours = np.array([output_pixel(int(total)) for total in sums])
    if not np.array_equal(ours, decon_bitexact.output_pixels(sums)):
        raise SystemExit("ERROR output_pixel differs from the bit-exact model")
    print(f"line_value over {1 << 16} codes, line_code and output_pixel over {sums.size} sums agree with the model")


class OverlapAdd:
    """line[g][r][c] holds the codes of stripe columns 8 g + c in the eight open lines"""

    def __init__(self):
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]
        names = ("below_limit", "above_limit", "low_tie_down", "low_tie_up", "high_tie_down", "high_tie_up",
                 "sum_beyond_18_high", "sum_beyond_18_low", "copy_beyond_16", "copy_low_region",
                 "copy_high_region", "clamp_low", "clamp_high", "pixel_tie")
        names += tuple(f"share {end} at {position}" for end in (SHARE_LOW, SHARE_HIGH)
                       for position in ("copy", "update", "finish"))
        self.events = dict.fromkeys(names, 0)
        self.code_sums = dict.fromkeys(CODE_SUMS, 0)
        self.read_codes = dict.fromkeys(READ_CODES, 0)
        self.finished_sums = dict.fromkeys(FINISHED_SUMS, 0)

    def share_end(self, share, position):
        if share in (SHARE_LOW, SHARE_HIGH):
            self.events[f"share {share} at {position}"] += 1

    def code(self, total):
        if total in self.code_sums:
            self.code_sums[total] += 1
        if total < -28673:
            self.events["below_limit"] += 1
        if total > 73726:
            self.events["above_limit"] += 1
        if -28673 <= total < -4096 and total % 2 == 1:
            self.events["low_tie_up" if total % 4 == 3 else "low_tie_down"] += 1
        if 24576 <= total <= 73726 and total % 2 == 1:
            self.events["high_tie_up" if total % 4 == 3 else "high_tie_down"] += 1
        return line_code(total)

    def value(self, code):
        if code in self.read_codes:
            self.read_codes[code] += 1
        return line_value(code)

    def total(self, code, share, position):
        self.share_end(share, position)
        result = self.value(code) + share
        if result > SHARE_HIGH:
            self.events["sum_beyond_18_high"] += 1
        if result < SHARE_LOW:
            self.events["sum_beyond_18_low"] += 1
        return result

    def finish(self, total):
        if total in self.finished_sums:
            self.finished_sums[total] += 1
        if total < -2:
            self.events["clamp_low"] += 1
        elif total > 16381:
            self.events["clamp_high"] += 1
        elif total % 4 == 2:
            self.events["pixel_tie"] += 1
        return output_pixel(total)

    def copy(self, share):
        if share is None:
            return None
        if not -32768 <= share <= 32767:
            self.events["copy_beyond_16"] += 1
        if share < -4096:
            self.events["copy_low_region"] += 1
        if share >= 24576:
            self.events["copy_high_region"] += 1
        return self.code(share)

    def tile(self, share, tx, first_band):
        left = tx - 1
        right = tx
        left_inside = 0 <= left < LINE_GROUPS
        right_inside = right < LINE_GROUPS
        block = None

        # upper left: block out, then the previous lower right quarter in
        if left_inside and not first_band:
            block = []
            for r in range(8):
                for c in range(8):
                    stored = self.line[left][r][c]
                    if stored is None:
                        raise RuntimeError(f"tile {tx}: block reads an unwritten line word")
                    block.append(self.finish(self.total(stored, share[r][c], "finish")))
        if left_inside:
            for r in range(8):
                self.line[left][r] = [self.copy(self.quarter[r][c]) for c in range(8)]

        # upper right
        if right_inside and not first_band:
            for r in range(8):
                for c in range(8):
                    stored = self.line[right][r][c]
                    if stored is not None:
                        self.line[right][r][c] = self.code(self.total(stored, share[r][c + 8], "update"))

        # lower left
        if left_inside:
            for r in range(8):
                for c in range(8):
                    stored = self.line[left][r][c]
                    if stored is not None:
                        self.line[left][r][c] = self.code(self.total(stored, share[r + 8][c], "update"))

        # lower right
        for r in range(8):
            for c in range(8):
                self.share_end(share[r + 8][c + 8], "copy")
        self.quarter = [[share[r + 8][c + 8] for c in range(8)] for r in range(8)]
        return block

    def forget(self):
        """contents after a reset in mid-tile are not defined"""
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]

    def partials(self, tx, first_band):
        """what each share of the next tile meets: (finish or update, the partial sum), copy, or None"""
        left = tx - 1
        right = tx
        left_inside = 0 <= left < LINE_GROUPS
        right_inside = right < LINE_GROUPS
        partial = [[None] * 16 for _ in range(16)]
        for r in range(8):
            for c in range(8):
                stored = self.line[left][r][c] if left_inside else None
                if not first_band and stored is not None:
                    partial[r][c] = ("finish", line_value(stored))
                stored = self.line[right][r][c] if right_inside else None
                if right_inside and not first_band and stored is not None:
                    partial[r][c + 8] = ("update", line_value(stored))
                if left_inside and self.quarter[r][c] is not None:
                    partial[r + 8][c] = ("update", line_value(line_code(self.quarter[r][c])))
                partial[r + 8][c + 8] = ("copy", 0)
        return partial


def clamp18(value):
    return max(SHARE_LOW, min(SHARE_HIGH, value))


def odd_in(generator, low, high):
    return generator.randrange(low | 1, high, 2)


def update_target(generator):
    choice = generator.random()
    if choice < 0.3:
        return generator.choice(CODE_SUMS)
    if choice < 0.45:
        return odd_in(generator, -28673, -4097)
    if choice < 0.6:
        return odd_in(generator, 24577, 73727)
    if choice < 0.7:
        return generator.randint(-4096, 24575)
    if choice < 0.8:
        return generator.randint(-1, 16381)
    if choice < 0.9:
        return generator.choice((generator.randint(-160000, -28674), generator.randint(73727, 205000)))
    # partial sums coded back from each code boundary
    return line_value(generator.choice(READ_CODES))


def finish_target(generator):
    choice = generator.random()
    if choice < 0.4:
        return generator.randint(-2, 16381)
    if choice < 0.55:
        return 4 * generator.randint(0, 4094) + 2
    if choice < 0.8:
        return generator.choice(FINISHED_SUMS)
    return generator.choice((generator.randint(-160000, -3), generator.randint(16382, 205000)))


def copy_share(generator):
    choice = generator.random()
    if choice < 0.3:
        return clamp18(generator.choice(CODE_SUMS))
    if choice < 0.45:
        return odd_in(generator, -28673, -4097)
    if choice < 0.6:
        return odd_in(generator, 24577, 73727)
    if choice < 0.75:
        return generator.randint(-4096, 24575)
    if choice < 0.85:
        return line_value(generator.choice(READ_CODES))
    return generator.randint(SHARE_LOW, SHARE_HIGH)


def steered_share(generator, meets):
    if generator.random() < 0.03:
        return generator.choice((SHARE_LOW, SHARE_HIGH))
    if meets is None:
        return generator.randint(SHARE_LOW, SHARE_HIGH)
    kind, partial = meets
    if kind == "copy":
        return copy_share(generator)
    if kind == "update":
        return clamp18(update_target(generator) - partial)
    return clamp18(finish_target(generator) - partial)


def share_value(generator, kind):
    if generator.random() < 0.01:
        return generator.choice((SHARE_LOW, SHARE_HIGH))
    if kind == "mixed":
        return generator.randint(-4096, 8191)
    if kind == "full":
        return generator.randint(SHARE_LOW, SHARE_HIGH)
    if kind == "small":
        return generator.randint(-40, 4100)
    if kind == "flat":
        return 4 * generator.randint(0, 1023) + generator.randint(-2, 2)
    raise ValueError(kind)


def make_tile(generator, kind, partial):
    if kind == "random":
        kind = generator.choice(("mixed", "full", "small", "steer", "steer", "steer"))
    if kind == "steer":
        return [[steered_share(generator, partial[r][c]) for c in range(16)] for r in range(16)]
    return [[share_value(generator, kind) for _ in range(16)] for _ in range(16)]


def beats_of(block):
    beats = []
    for index in range(16):
        r = index // 2
        first = 4 * (index % 2)
        data = 0
        for lane in range(4):
            data |= block[8 * r + first + lane] << (16 * lane)
        beats.append(((1 if index == 15 else 0) << 64) | data)
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    cross_check(generator)

    # width, bands, kind of shares, (band, tx, sample) of a reset
    stripes = [
        (8, 3, "steer", None),
        (64, 3, "random", None),
        (8, 3, "flat", None),
        (16, 4, "steer", None),
        (64, 3, "steer", None),
        (512, 2, "random", None),
        (64, 2, "random", (1, 5, generator.randint(0, 255))),
        (64, 2, "steer", None),
        (512, 3, "steer", None),
        (8, 2, "full", None),
        (8, 4, "steer", None),
        (24, 3, "small", None),
        (512, 2, "steer", None),
    ]

    reference = OverlapAdd()
    model = decon_bitexact.OverlapAdd()
    tiles = []
    shares = []
    beats = []
    for width, bands, kind, cut in stripes:
        for band in range(bands):
            for tx in range(width // 8 + 1):
                share = make_tile(generator, kind, reference.partials(tx, band == 0))
                block = reference.tile(share, tx, band == 0)

                # the bit-exact model on the same shares
                sums = model.add(np.array(share, dtype=np.int64), tx, band == 0)
                expected = None if sums is None else decon_bitexact.output_pixels(sums).flatten().tolist()
                if expected != block:
                    raise SystemExit(f"ERROR band {band} tile {tx}: block differs from the bit-exact model")

                word = tx | ((band == 0) << 7) | ((block is not None) << 9)
                stop = cut is not None and cut[:2] == (band, tx)
                if stop:
                    word |= (1 << 8) | (cut[2] << 16)
                tiles.append(word)
                shares.extend(value & 0x3FFFF for row in share for value in row)
                if block is not None:
                    beats.extend(beats_of(block))
                if stop:
                    break
            if cut is not None and cut[0] == band:
                reference.forget()
                model = decon_bitexact.OverlapAdd()
                break

    # tiles.hex: tx in bits 6:0, first band in bit 7, block sent in bit 9, and with bit 8 a reset
    # after sample bits 23:16; shares.hex: 18-bit shares; beats.hex: {last, data}; sizes.hex: tiles, beats
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "tiles.hex"), "w") as file:
        file.writelines(f"{word:08x}\n" for word in tiles)
    with open(os.path.join(arguments.folder, "shares.hex"), "w") as file:
        file.writelines(f"{value:05x}\n" for value in shares)
    with open(os.path.join(arguments.folder, "beats.hex"), "w") as file:
        file.writelines(f"{beat:017x}\n" for beat in beats)
    with open(os.path.join(arguments.folder, "sizes.hex"), "w") as file:
        file.write(f"{len(tiles):08x}\n{len(beats):08x}\n")

    print(f"{len(tiles)} tiles, {len(beats)} beats, blocks agree with the bit-exact model")
    print(" ".join(f"{name} {count}" for name, count in reference.events.items()))
    print("coded sums " + " ".join(f"{value}: {count}" for value, count in reference.code_sums.items()))
    print("read codes " + " ".join(f"{value}: {count}" for value, count in reference.read_codes.items()))
    print("finished sums " + " ".join(f"{value}: {count}" for value, count in reference.finished_sums.items()))
    missing = [name for name, count in reference.events.items() if count == 0]
    missing += [f"coded sum {value}" for value, count in reference.code_sums.items() if count == 0]
    missing += [f"read code {value}" for value, count in reference.read_codes.items() if count == 0]
    missing += [f"finished sum {value}" for value, count in reference.finished_sums.items() if count == 0]
    if missing:
        print(f"ERROR no case for {', '.join(missing)}")
        raise SystemExit(1)


if __name__ == "__main__":
    main()
