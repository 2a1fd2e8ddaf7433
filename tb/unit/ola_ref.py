#!/usr/bin/env python3
import argparse
import os
import random

LINE_GROUPS = 64

# sums that give pixels 0 and 4095 without clamping, and the ends of the decode window
PIXEL_LOW = -1
PIXEL_HIGH = 10921
WINDOW_LOW = -16384
BOUNDARIES = (-32768, -16386, -16385, -16384, -2, -1, 10921, 10922, 32767)
# finished sums beyond the window, which wrap to its other end
OUTSIDE = (-16385, 49151, 49152, 32768, -32769)


def wrap16(value):
    return ((value + 32768) & 65535) - 32768


def inside16(value):
    return -32768 <= value <= 32767


def output_pixel(total):
    window = (total + 16384) % 65536
    return min(4095, max(0, ((3 * window + 4) >> 3) - 6144))


class Sum:
    """a line word lane: the wrapped sum, the exact sum of its shares, and whether an exact partial sum left 16 bits"""

    def __init__(self, share):
        self.value = share
        self.exact = share
        self.left_range = False

    def plus(self, share, events, prefix):
        total = self.value + share
        if total > 32767:
            events[f"{prefix}_high"] += 1
        if total < -32768:
            events[f"{prefix}_low"] += 1
        result = Sum(wrap16(total))
        result.exact = self.exact + share
        result.left_range = self.left_range or not inside16(result.exact)
        return result


class OverlapAdd:
    """line[g][r][c] holds the sums of stripe columns 8 g + c in the eight open lines"""

    def __init__(self):
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]
        self.events = dict.fromkeys(("line_high", "line_low", "block_high", "block_low", "returned",
                                     "finished_high", "finished_low", "clamp_high", "clamp_low",
                                     "window_top") + tuple(f"u mod 8 = {r}" for r in range(8)), 0)
        self.boundaries = dict.fromkeys(BOUNDARIES + OUTSIDE, 0)

    def classify(self, total):
        final = total.value
        if total.exact > 32767:
            self.events["finished_high"] += 1
        elif total.exact < -32768:
            self.events["finished_low"] += 1
        elif total.left_range and PIXEL_LOW <= final <= PIXEL_HIGH:
            self.events["returned"] += 1
        if final < WINDOW_LOW:
            self.events["window_top"] += 1
        elif final < PIXEL_LOW:
            self.events["clamp_low"] += 1
        elif final > PIXEL_HIGH:
            self.events["clamp_high"] += 1
        else:
            # u mod 8 = 4 is the tie of (3 u + 4) >> 3
            self.events[f"u mod 8 = {(final + 16384) % 8}"] += 1
        for value in {final, total.exact}:
            if value in self.boundaries:
                self.boundaries[value] += 1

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
                    total = stored.plus(share[r][c], self.events, "block")
                    self.classify(total)
                    block.append(output_pixel(total.value))
        if left_inside:
            for r in range(8):
                self.line[left][r] = list(self.quarter[r])

        # upper right
        if right_inside and not first_band:
            for r in range(8):
                for c in range(8):
                    stored = self.line[right][r][c]
                    if stored is not None:
                        self.line[right][r][c] = stored.plus(share[r][c + 8], self.events, "line")

        # lower left
        if left_inside:
            for r in range(8):
                for c in range(8):
                    stored = self.line[left][r][c]
                    if stored is not None:
                        self.line[left][r][c] = stored.plus(share[r + 8][c], self.events, "line")

        # lower right
        self.quarter = [[Sum(share[r + 8][c + 8]) for c in range(8)] for r in range(8)]
        return block

    def forget(self):
        """contents after a reset in mid-tile are not defined"""
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]

    def partials(self, tx, first_band):
        """the exact partial sum that each share of the next tile is added to, or None"""
        left = tx - 1
        right = tx
        left_inside = 0 <= left < LINE_GROUPS
        right_inside = right < LINE_GROUPS
        partial = [[None] * 16 for _ in range(16)]
        for r in range(8):
            for c in range(8):
                if left_inside and not first_band and self.line[left][r][c] is not None:
                    partial[r][c] = (3, self.line[left][r][c].exact)
                if right_inside and not first_band and self.line[right][r][c] is not None:
                    partial[r][c + 8] = (2, self.line[right][r][c].exact)
                if left_inside and self.quarter[r][c] is not None:
                    partial[r + 8][c] = (1, self.quarter[r][c].exact)
        return partial


def share_value(generator, kind):
    if generator.random() < 0.01:
        return generator.choice((-32768, 32767))
    if kind == "mixed":
        return generator.randint(-4096, 4095)
    if kind == "full":
        return generator.randint(-32768, 32767)
    if kind == "high":
        return generator.randint(8192, 32767)
    if kind == "low":
        return generator.randint(-32768, -8192)
    if kind == "small":
        return generator.randint(-40, 40)
    if kind == "edge_low":
        return generator.randint(-2, 1)
    if kind == "edge_high":
        return 2730 + generator.randint(-2, 2)
    if kind == "edge_window":
        return -4096 + generator.randint(-2, 2)
    raise ValueError(kind)


def toward(partial, target):
    """the share that brings an exact partial sum to target, or as near as a 16-bit share goes"""
    return max(-32768, min(32767, target - partial))


def final_target(generator):
    choice = generator.random()
    if choice < 0.35:
        return generator.randint(PIXEL_LOW, PIXEL_HIGH)
    if choice < 0.5:
        # ties of the rounding, u = 8 m + 4
        return 8 * generator.randint(2048, 3413) - 16380
    if choice < 0.7:
        return generator.choice(BOUNDARIES)
    if choice < 0.85:
        return generator.choice((generator.randint(-32768, PIXEL_LOW - 1), generator.randint(PIXEL_HIGH + 1, 32767)))
    return None


def wrap_share(generator, position, partial):
    """the second share takes the partial sum out of 16 bits, the third brings it back or far out, and the
    last sets the wrapped finished sum"""
    sign = 1 if partial >= 0 else -1
    if position == 1:
        if generator.random() < 0.8:
            return toward(partial, sign * generator.randint(32768, 56000))
        return toward(partial, generator.randint(-20000, 20000))
    if position == 2:
        if generator.random() < 0.7:
            return toward(partial, generator.randint(-24000, 24000))
        return toward(partial, sign * generator.randint(40000, 98000))
    target = final_target(generator)
    if target is None:
        # a finished sum just beyond 16 bits or the window, or any that the share reaches
        edge = generator.choice((32768, 49151, 49152) if partial >= 0 else (-32769, -16385))
        if generator.random() < 0.5 and inside16(edge - partial):
            return edge - partial
        return sign * generator.randint(16384, 32767)
    return wrap16(target - partial)


def make_tile(generator, kind, partial):
    if kind == "random":
        kind = generator.choice(("mixed", "mixed", "full", "high", "low", "small", "wrap", "wrap"))
    share = []
    for r in range(16):
        row = []
        for c in range(16):
            if kind != "wrap":
                row.append(share_value(generator, kind))
            elif partial[r][c] is None:
                row.append(generator.choice((-1, 1)) * generator.randint(8192, 32767))
            else:
                row.append(wrap_share(generator, *partial[r][c]))
        share.append(row)
    return share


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

    # width, bands, kind of shares, (band, tx, sample) of a reset
    stripes = [
        (8, 3, "random", None),
        (64, 3, "random", None),
        (8, 3, "edge_low", None),
        (8, 3, "edge_high", None),
        (8, 3, "edge_window", None),
        (64, 3, "wrap", None),
        (512, 2, "random", None),
        (64, 2, "random", (1, 5, generator.randint(0, 255))),
        (64, 2, "wrap", None),
        (512, 3, "random", None),
        (8, 2, "full", None),
        (8, 4, "wrap", None),
        (512, 2, "wrap", None),
    ]

    model = OverlapAdd()
    tiles = []
    shares = []
    beats = []
    for width, bands, kind, cut in stripes:
        for band in range(bands):
            for tx in range(width // 8 + 1):
                share = make_tile(generator, kind, model.partials(tx, band == 0))
                block = model.tile(share, tx, band == 0)
                word = tx | ((band == 0) << 7) | ((block is not None) << 9)
                stop = cut is not None and cut[:2] == (band, tx)
                if stop:
                    word |= (1 << 8) | (cut[2] << 16)
                tiles.append(word)
                shares.extend(value & 0xFFFF for row in share for value in row)
                if block is not None:
                    beats.extend(beats_of(block))
                if stop:
                    break
            if cut is not None and cut[0] == band:
                model.forget()
                break

    # tiles.hex: tx in bits 6:0, first band in bit 7, block sent in bit 9, and with bit 8 a reset
    # after sample bits 23:16; beats.hex: {last, data}; sizes.hex: tiles, beats
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "tiles.hex"), "w") as file:
        file.writelines(f"{word:08x}\n" for word in tiles)
    with open(os.path.join(arguments.folder, "shares.hex"), "w") as file:
        file.writelines(f"{value:04x}\n" for value in shares)
    with open(os.path.join(arguments.folder, "beats.hex"), "w") as file:
        file.writelines(f"{beat:017x}\n" for beat in beats)
    with open(os.path.join(arguments.folder, "sizes.hex"), "w") as file:
        file.write(f"{len(tiles):08x}\n{len(beats):08x}\n")

    print(f"{len(tiles)} tiles, {len(beats)} beats")
    print(" ".join(f"{name} {count}" for name, count in model.events.items()))
    print("sums " + " ".join(f"{value}: {count}" for value, count in model.boundaries.items()))
    missing = [name for name, count in model.events.items() if count == 0]
    missing += [f"sum {value}" for value, count in model.boundaries.items() if count == 0]
    if missing:
        print(f"ERROR no case for {', '.join(missing)}")
        raise SystemExit(1)


if __name__ == "__main__":
    main()
