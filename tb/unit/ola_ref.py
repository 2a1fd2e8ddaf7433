#!/usr/bin/env python3
import argparse
import os
import random

LINE_GROUPS = 64


def sat16(value):
    return max(-32768, min(32767, value))


def output_pixel(total):
    return min(4095, max(0, (total + 2048 * 8 + 4) >> 3))


class OverlapAdd:
    """line[g][r][c] holds the sums of stripe columns 8 g + c in the eight open lines"""

    def __init__(self):
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]
        self.events = dict.fromkeys(("line_high", "line_low", "block_high", "block_low",
                                     "clamp_high", "clamp_low"), 0)

    def add(self, line, share):
        total = line + share
        if total > 32767:
            self.events["line_high"] += 1
        if total < -32768:
            self.events["line_low"] += 1
        return sat16(total)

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
                    total = stored + share[r][c]
                    if total > 32767:
                        self.events["block_high"] += 1
                    if total < -32768:
                        self.events["block_low"] += 1
                    total = sat16(total)
                    if total + 16388 < 0:
                        self.events["clamp_low"] += 1
                    if total + 16388 >= 32768:
                        self.events["clamp_high"] += 1
                    block.append(output_pixel(total))
        if left_inside:
            for r in range(8):
                self.line[left][r] = list(self.quarter[r])

        # upper right
        if right_inside and not first_band:
            for r in range(8):
                for c in range(8):
                    stored = self.line[right][r][c]
                    if stored is not None:
                        self.line[right][r][c] = self.add(stored, share[r][c + 8])

        # lower left
        if left_inside:
            for r in range(8):
                for c in range(8):
                    stored = self.line[left][r][c]
                    if stored is not None:
                        self.line[left][r][c] = self.add(stored, share[r + 8][c])

        # lower right
        self.quarter = [[share[r + 8][c + 8] for c in range(8)] for r in range(8)]
        return block

    def forget(self):
        """contents after a reset in mid-tile are not defined"""
        self.line = [[[None] * 8 for _ in range(8)] for _ in range(LINE_GROUPS)]
        self.quarter = [[None] * 8 for _ in range(8)]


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
        return -4097 + generator.randint(-6, 6)
    if kind == "edge_high":
        return 4095 + generator.randint(-6, 6)
    raise ValueError(kind)


def make_tile(generator, kind):
    if kind == "random":
        kind = generator.choice(("mixed", "mixed", "mixed", "full", "high", "low", "small"))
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

    # width, bands, kind of shares, (band, tx, sample) of a reset
    stripes = [
        (8, 3, "random", None),
        (64, 3, "random", None),
        (8, 3, "edge_low", None),
        (8, 3, "edge_high", None),
        (512, 2, "random", None),
        (64, 2, "random", (1, 5, generator.randint(0, 255))),
        (64, 2, "random", None),
        (512, 3, "random", None),
        (8, 2, "full", None),
    ]

    model = OverlapAdd()
    tiles = []
    shares = []
    beats = []
    for width, bands, kind, cut in stripes:
        for band in range(bands):
            for tx in range(width // 8 + 1):
                share = make_tile(generator, kind)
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
    missing = [name for name, count in model.events.items() if count == 0]
    if missing:
        print(f"ERROR no saturation case for {' '.join(missing)}")
        raise SystemExit(1)


if __name__ == "__main__":
    main()
