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
EXACT_LOW = -4096
EXACT_HIGH = 16383
CODE_LOW = -45056
CODE_HIGH = 65534
OLD_CODE_LOW = -28672

# two-share sums around each segment boundary and end of the line code
CODE_SUMS = (-45059, -45058, -45057, -45056, -45055, -4099, -4098, -4097, -4096, -4095,
             16382, 16383, 16384, 16385, 16386, 65532, 65533, 65534, 65535, 65536)
# codes on each side of a segment boundary of the value, and the ends
READ_CODES = (0, 1, 20478, 20479, 20480, 20481, 40958, 40959, 40960, 40961, 65534, 65535)
# three-share sums where the high bits change, and at the ends of 17 and 18 bits
THIRD_SUMS = (-131073, -131072, -65537, -65536, -1, 0, 65535, 65536, 131071, 131072)
HIGH_BITS = (-3, -2, -1, 0, 1, 2)
# finished sums around the rounding and both clamp ends
FINISHED_SUMS = (-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 16376, 16377, 16378, 16379, 16380, 16381, 16382, 16383)


def rnde1(value):
    return (value >> 1) + (value & (value >> 1) & 1)


def line_code(total):
    if total < EXACT_LOW:
        return min(20480, max(0, rnde1(total - CODE_LOW)))
    if total <= EXACT_HIGH:
        return total + 24576
    return min(65535, max(40960, rnde1(total + 65536)))


def line_value(code):
    if code < 20480:
        return 2 * code + CODE_LOW
    if code < 40960:
        return code - 24576
    return 2 * code - 65536


def output_pixel(total):
    return min(4095, max(0, (total + 2) >> 2))


def cross_check(generator):
    """this reference against the bit-exact model: every code, every 20-bit sum and a random set beyond"""
    codes = np.arange(1 << 16)
    ours = np.array([line_value(int(code)) for code in codes])
    if not np.array_equal(ours, decon_bitexact.line_value(codes)):
        raise SystemExit("ERROR line_value differs from the bit-exact model")
    sums = np.arange(-(1 << 19), 1 << 19)
    sums = np.concatenate([sums, np.array([generator.randint(-(1 << 40), 1 << 40) for _ in range(20000)])])
    ours = np.array([line_code(int(total)) for total in sums])
    if not np.array_equal(ours, decon_bitexact.line_code(sums)):
        raise SystemExit("ERROR line_code differs from the bit-exact model")
    ours = np.array([output_pixel(int(total)) for total in sums])
    if not np.array_equal(ours, decon_bitexact.output_pixels(sums)):
        raise SystemExit("ERROR output_pixel differs from the bit-exact model")
    print(f"line_value over {1 << 16} codes, line_code and output_pixel over {sums.size} sums agree with the model")


class OverlapAdd:
    """line[g][r][c] holds column 8 g + c of the eight open lines: the code of a two-share sum, or the low
    16 bits of a three-share sum; quarter[r][c] the previous tile's lower right share and high[r][c] the
    high bits of the three-share sum that the next tile finishes"""

    def __init__(self):
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]
        self.high = [[None] * 8 for _ in range(8)]
        names = ("below_limit", "above_limit", "below_old_limit", "low_tie_down", "low_tie_up", "high_tie_down",
                 "high_tie_up", "quarter_beyond_16", "third_beyond_18_high", "third_beyond_18_low",
                 "finish_beyond_19_high", "finish_beyond_19_low", "clamp_low", "clamp_high", "pixel_tie")
        names += tuple(f"high bits {value} in lane {lane}" for value in HIGH_BITS for lane in range(4))
        names += tuple(f"share {end} at {position}" for end in (SHARE_LOW, SHARE_HIGH)
                       for position in ("quarter", "pair", "third", "finish"))
        self.events = dict.fromkeys(names, 0)
        self.code_sums = dict.fromkeys(CODE_SUMS, 0)
        self.read_codes = dict.fromkeys(READ_CODES, 0)
        self.third_sums = dict.fromkeys(THIRD_SUMS, 0)
        self.finished_sums = dict.fromkeys(FINISHED_SUMS, 0)

    def share_end(self, share, position):
        if share in (SHARE_LOW, SHARE_HIGH):
            self.events[f"share {share} at {position}"] += 1

    def beyond(self, total, bits, name):
        if total >= 1 << (bits - 1):
            self.events[f"{name}_beyond_{bits}_high"] += 1
        if total < -(1 << (bits - 1)):
            self.events[f"{name}_beyond_{bits}_low"] += 1

    def pair(self, first, share):
        self.share_end(share, "pair")
        total = first + share
        if total in self.code_sums:
            self.code_sums[total] += 1
        if CODE_LOW <= total <= CODE_HIGH and not -32768 <= first <= 32767:
            self.events["quarter_beyond_16"] += 1
        if total < CODE_LOW - 1:
            self.events["below_limit"] += 1
        if total > CODE_HIGH:
            self.events["above_limit"] += 1
        if CODE_LOW <= total < OLD_CODE_LOW:
            self.events["below_old_limit"] += 1
        if CODE_LOW - 1 <= total < EXACT_LOW and total % 2 == 1:
            self.events["low_tie_up" if total % 4 == 3 else "low_tie_down"] += 1
        if EXACT_HIGH < total <= CODE_HIGH and total % 2 == 1:
            self.events["high_tie_up" if total % 4 == 3 else "high_tie_down"] += 1
        return line_code(total)

    def third(self, code, share, lane):
        self.share_end(share, "third")
        if code in self.read_codes:
            self.read_codes[code] += 1
        total = line_value(code) + share
        if total in self.third_sums:
            self.third_sums[total] += 1
        self.beyond(total, 18, "third")
        self.events[f"high bits {total >> 16} in lane {lane}"] += 1
        return total

    def finish(self, total):
        self.beyond(total, 19, "finish")
        if total in self.finished_sums:
            self.finished_sums[total] += 1
        if total < -2:
            self.events["clamp_low"] += 1
        elif total > 16381:
            self.events["clamp_high"] += 1
        elif total % 4 == 2:
            self.events["pixel_tie"] += 1
        return total

    def tile(self, share, tx, first_band):
        """the finished sums of the block that the tile sends, or None"""
        left = tx - 1
        right = tx
        left_inside = left >= 0
        right_inside = right < LINE_GROUPS
        block = None

        # upper left: block of group tx - 1 from the low bits, the high bits and the share
        if left_inside and not first_band:
            block = []
            for r in range(8):
                for c in range(8):
                    low = self.line[left][r][c]
                    high = self.high[r][c]
                    if low is None or high is None:
                        raise RuntimeError(f"tile {tx}: block reads a word not written since reset")
                    self.share_end(share[r][c], "finish")
                    block.append(self.finish((high << 16) + low + share[r][c]))

        # upper right: three-share sums of group tx, low bits back to the line store
        if not first_band:
            for r in range(8):
                for c in range(8):
                    stored = self.line[right][r][c] if right_inside else None
                    if stored is None:
                        self.high[r][c] = None
                        continue
                    total = self.third(stored, share[r][c + 8], c % 4)
                    self.line[right][r][c] = total & 0xFFFF
                    self.high[r][c] = total >> 16

        # lower left: code of the two-share sum of group tx - 1
        if left_inside:
            for r in range(8):
                for c in range(8):
                    first = self.quarter[r][c]
                    self.line[left][r][c] = None if first is None else self.pair(first, share[r + 8][c])

        # lower right, kept as it is
        for r in range(8):
            for c in range(8):
                self.share_end(share[r + 8][c + 8], "quarter")
        self.quarter = [[share[r + 8][c + 8] for c in range(8)] for r in range(8)]
        return block

    def forget(self):
        """contents after a reset in mid-tile are not defined"""
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]
        self.high = [[None] * 8 for _ in range(8)]

    def partials(self, tx, first_band):
        """what each share of the next tile meets: (kind, the partial sum before it), or None"""
        left = tx - 1
        right = tx
        left_inside = left >= 0
        right_inside = right < LINE_GROUPS
        partial = [[None] * 16 for _ in range(16)]
        for r in range(8):
            for c in range(8):
                low = self.line[left][r][c] if left_inside else None
                high = self.high[r][c]
                if not first_band and low is not None and high is not None:
                    partial[r][c] = ("finish", (high << 16) + low)
                stored = self.line[right][r][c] if right_inside else None
                if not first_band and stored is not None:
                    partial[r][c + 8] = ("third", line_value(stored))
                if left_inside and self.quarter[r][c] is not None:
                    partial[r + 8][c] = ("pair", self.quarter[r][c])
                partial[r + 8][c + 8] = ("quarter", 0)
        return partial


class ExactSums:
    """every block against the exact sum of its four shares"""

    def __init__(self):
        self.tiles = {}
        self.exact = 0
        self.halved = 0
        self.outside = 0

    def forget(self):
        self.tiles = {}

    def check(self, stripe, band, tx, share, block):
        self.tiles[stripe, band, tx] = share
        if block is None:
            return
        upper_right = self.tiles[stripe, band, tx - 1]
        lower_left = self.tiles[stripe, band - 1, tx]
        lower_right = self.tiles[stripe, band - 1, tx - 1]
        for r in range(8):
            for c in range(8):
                pair = lower_right[r + 8][c + 8] + lower_left[r + 8][c]
                exact = pair + upper_right[r][c + 8] + share[r][c]
                error = block[8 * r + c] - exact
                if EXACT_LOW <= pair <= EXACT_HIGH:
                    allowed = 0
                    self.exact += 1
                elif CODE_LOW <= pair <= CODE_HIGH:
                    allowed = pair % 2
                    self.halved += 1
                else:
                    self.outside += 1
                    continue
                if abs(error) > allowed:
                    raise SystemExit(f"ERROR band {band} tile {tx} pixel ({r}, {c}): finished sum "
                                     f"{block[8 * r + c]}, exact sum {exact}, two-share sum {pair}")

    def report(self):
        if self.exact == 0 or self.halved == 0:
            raise SystemExit("ERROR no block pixel with its two-share sum in the exact or the half-pixel range")
        print(f"{self.exact} finished sums equal the exact sum of their four shares; {self.halved} with a two-share "
              f"sum in the half-pixel segments are within 1/4 of it, and exact for even sums; {self.outside} "
              "with a two-share sum beyond the code's ends not judged")


def clamp18(value):
    return max(SHARE_LOW, min(SHARE_HIGH, value))


def odd_in(generator, low, high):
    return generator.randrange(low | 1, high, 2)


def quarter_share(generator):
    choice = generator.random()
    if choice < 0.3:
        return generator.choice((generator.randint(SHARE_LOW, -32769), generator.randint(32768, SHARE_HIGH)))
    if choice < 0.5:
        return generator.randint(-2048, 8191)
    if choice < 0.6:
        return clamp18(generator.choice(CODE_SUMS))
    return generator.randint(SHARE_LOW, SHARE_HIGH)


def pair_target(generator):
    choice = generator.random()
    if choice < 0.25:
        return generator.choice(CODE_SUMS)
    if choice < 0.4:
        return odd_in(generator, CODE_LOW - 1, EXACT_LOW)
    if choice < 0.55:
        return odd_in(generator, EXACT_HIGH + 1, CODE_HIGH + 1)
    if choice < 0.65:
        return generator.randint(EXACT_LOW, EXACT_HIGH)
    if choice < 0.75:
        return generator.randint(CODE_LOW, OLD_CODE_LOW - 1)
    if choice < 0.85:
        return generator.choice((generator.randint(-200000, CODE_LOW - 2), generator.randint(CODE_HIGH + 1, 200000)))
    # two-share sums that give each code next to a boundary of the value
    return line_value(generator.choice(READ_CODES))


def third_target(generator):
    choice = generator.random()
    if choice < 0.25:
        return generator.randint(-2, 16381)
    if choice < 0.4:
        return generator.choice(THIRD_SUMS)
    if choice < 0.7:
        high = generator.choice(HIGH_BITS)
        return (high << 16) + generator.randint(0, 0xFFFF)
    if choice < 0.85:
        return generator.choice((generator.randint(-176128, -131073), generator.randint(131072, 196605)))
    return generator.randint(-176128, 196605)


def finish_target(generator):
    choice = generator.random()
    if choice < 0.35:
        return generator.randint(-2, 16381)
    if choice < 0.5:
        return 4 * generator.randint(0, 4094) + 2
    if choice < 0.7:
        return generator.choice(FINISHED_SUMS)
    if choice < 0.85:
        return generator.choice((generator.randint(-307200, -262145), generator.randint(262144, 327676)))
    return generator.choice((generator.randint(-260000, -3), generator.randint(16382, 260000)))


def steered_share(generator, meets):
    if generator.random() < 0.03:
        return generator.choice((SHARE_LOW, SHARE_HIGH))
    if meets is None:
        return generator.randint(SHARE_LOW, SHARE_HIGH)
    kind, partial = meets
    if kind == "quarter":
        return quarter_share(generator)
    if kind == "pair":
        return clamp18(pair_target(generator) - partial)
    if kind == "third":
        return clamp18(third_target(generator) - partial)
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
            data |= output_pixel(block[8 * r + first + lane]) << (16 * lane)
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
        (64, 3, "mixed", None),
        (512, 2, "steer", None),
    ]

    reference = OverlapAdd()
    model = decon_bitexact.OverlapAdd()
    exact = ExactSums()
    tiles = []
    shares = []
    beats = []
    for stripe, (width, bands, kind, cut) in enumerate(stripes):
        for band in range(bands):
            for tx in range(width // 8 + 1):
                share = make_tile(generator, kind, reference.partials(tx, band == 0))
                block = reference.tile(share, tx, band == 0)

                # the bit-exact model on the same shares, and the exact four-share sums
                sums = model.add(np.array(share, dtype=np.int64), tx, band == 0)
                expected = None if sums is None else sums.flatten().tolist()
                if expected != block:
                    raise SystemExit(f"ERROR band {band} tile {tx}: block differs from the bit-exact model")
                exact.check(stripe, band, tx, share, block)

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
                exact.forget()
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

    print(f"{len(tiles)} tiles, {len(beats)} beats, finished sums agree with the bit-exact model")
    exact.report()
    print(" ".join(f"{name}: {count}" for name, count in reference.events.items()))
    counts = {"two-share sums": reference.code_sums, "read codes": reference.read_codes,
              "three-share sums": reference.third_sums, "finished sums": reference.finished_sums}
    for title, table in counts.items():
        print(f"{title} " + " ".join(f"{value}: {count}" for value, count in table.items()))
    missing = [name for name, count in reference.events.items() if count == 0]
    for title, table in counts.items():
        missing += [f"{title[:-1]} {value}" for value, count in table.items() if count == 0]
    if missing:
        print(f"ERROR no case for {', '.join(missing)}")
        raise SystemExit(1)


if __name__ == "__main__":
    main()
