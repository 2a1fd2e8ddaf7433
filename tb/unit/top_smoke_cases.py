#!/usr/bin/env python3
"""input and expected output beats for the top-level smoke test, from the bit-exact model"""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import scenes  # noqa: E402
import stream  # noqa: E402


def stripe_beats(image, width, height):
    beats = []
    for tx, ty, pixels in scenes.tiles_of(image, width, height):
        beats += stream.tile_packet(tx, ty, pixels)
    return beats


def bypass_case(width, height, seed):
    """default state after reset: every tile passes with the filter bypassed"""
    rng = np.random.default_rng(seed)
    image = np.clip(scenes.sharp_scene(height + 16, width + 16, rng) + rng.normal(0, 3, (height + 16, width + 16)),
                    0, 4095).astype(np.int64)
    return stripe_beats(image, width, height)


def drain_case(width, height, seed):
    """two stripes with configuration packets between them, which wait for the first stripe to drain"""
    otfs = scenes.lens()
    beats = bypass_case(width, height, seed)
    beats += stream.otf_packet(0, otfs[0])
    beats += stream.window_packet(scenes.smooth_window())
    beats += bypass_case(width, height, seed + 1)
    return beats


def filtered_case(width, height, seed):
    """lens OTFs in every zone, a noise table and a zone table ahead of the stripe"""
    otfs = scenes.lens()
    noise = scenes.noise_table(otfs)
    zone_table = [min(11, tx * 12 // (width // 8 + 1)) for tx in range(width // 8 + 1)]
    zone_table += [15] * (stream.TILE_COLUMNS - len(zone_table))
    beats = stream.noise_table_packet(noise)
    for zone in sorted(otfs):
        beats += stream.otf_packet(zone, otfs[zone])
    beats += stream.zone_table_packet(zone_table)
    image = scenes.stripe(width, height, zone_table, otfs, seed)
    beats += stripe_beats(image, width, height)
    # an OTF packet right behind the last tile waits until that tile has left the filter
    beats += stream.otf_packet(0, otfs[0])
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["bypass", "drain", "filtered"])
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--height", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the two hex files")
    arguments = parser.parse_args()

    make = {"bypass": bypass_case, "drain": drain_case, "filtered": filtered_case}[arguments.kind]
    beats = make(arguments.width, arguments.height, arguments.seed)
    result = stream.run(beats, with_float=False)
    os.makedirs(arguments.out, exist_ok=True)
    note = f"tb/unit/top_smoke_cases.py {arguments.kind} made this file"
    name = f"{arguments.kind}_{arguments.width}x{arguments.height}"
    stream.write_hex(os.path.join(arguments.out, f"{name}_in.hex"), stream.beat_lines(beats), note)
    stream.write_hex(os.path.join(arguments.out, f"{name}_out.hex"), stream.beat_lines(result.output_beats()), note)
    print(f"{name}: {len(beats)} input beats, {len(result.tiles)} tiles, {len(result.blocks)} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
