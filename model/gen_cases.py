#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import decon_bitexact as bitexact
import scenes
import stream

NOTE = "model/gen_cases.py made this file"
META_FIELDS = ("in_beats out_beats float_beats segments, then per segment: "
               "in_start in_count out_start out_count status_error clean_beats")


@dataclass
class Segment:
    beats: list
    strict: bool = True
    result: stream.Result = None


@dataclass
class Case:
    name: str
    segments: list = field(default_factory=list)
    with_float: bool = True
    notes: list = field(default_factory=list)


def configuration(otfs, zone_table, noise, window=None):
    beats = []
    if window is not None:
        beats += stream.window_packet(window)
    beats += stream.noise_table_packet(noise)
    for zone in sorted(otfs):
        beats += stream.otf_packet(zone, otfs[zone])
    beats += stream.zone_table_packet(zone_table)
    return beats


def stripe_beats(image, width, height):
    beats = []
    for tx, ty, pixels in scenes.tiles_of(image, width, height):
        beats += stream.tile_packet(tx, ty, pixels)
    return beats


def zones_across(count, zones=12):
    return [min(zones - 1, tx * zones // count) for tx in range(count)]


def padded(zone_table):
    return list(zone_table) + [15] * (stream.TILE_COLUMNS - len(zone_table))


# cases

def workload_case(otfs, noise):
    width, height = 512, 16
    zone_table = zones_across(stream.TILE_COLUMNS)
    image = scenes.stripe(width, height, zone_table, otfs, seed=1)
    beats = configuration(otfs, zone_table, noise, bitexact.SINE_SQUARED_WINDOW)
    beats += stripe_beats(image, width, height)
    return Case("workload", [Segment(beats)])


def config_case(otfs, noise):
    width, height = 64, 16
    first_zones = padded([2, 3, 4, 5, 6, 7, 8, 9, 10])
    second_zones = padded([10, 9, 8, 15, 6, 5, 4, 3, 2])
    used = {zone: otfs[zone] for zone in range(2, 11)}
    replacement = scenes.gaussian_otf(1.2, -0.05, 0.2, 0.05)
    second_noise = np.minimum(65535, noise * 3 // 2)
    bitexact.check_configuration({**used, 5: replacement}, np.concatenate([noise, second_noise]))

    image = scenes.stripe(width, height, first_zones, otfs, seed=2)
    tiles = scenes.tiles_of(image, width, height)
    inserts = {
        5: stream.otf_packet(5, replacement),
        11: stream.window_packet(scenes.smooth_window()),
        15: stream.noise_table_packet(second_noise),
        20: stream.zone_table_packet(second_zones),
        21: stream.window_packet(bitexact.SINE_SQUARED_WINDOW) + stream.otf_packet(6, otfs[11]),
    }
    beats = configuration(used, first_zones, noise)
    for index, (tx, ty, pixels) in enumerate(tiles):
        beats += stream.tile_packet(tx, ty, pixels)
        beats += inserts.get(index, [])
    return Case("config", [Segment(beats)])


def width8_case(otfs, noise):
    width, height = 8, 16
    zone_table = padded([11, 0])
    image = scenes.stripe(width, height, zone_table, otfs, seed=3)
    beats = configuration({0: otfs[0], 11: otfs[11]}, zone_table, noise)
    beats += stripe_beats(image, width, height)
    return Case("width8", [Segment(beats)])


def malformed_packets():
    rubbish = [(stream.pack([0x0123, 0x0456, 0x0789, 0x0ABC]), False)] * 2
    pixels = np.full(256, 0x555)
    otf_words = np.full(512, 0x0100)
    return {
        "no_header": stream.close(list(rubbish) + [(stream.pack([1, 2, 3, 4]), False)]),
        "unknown_type": [stream.header(9)] + stream.data_beats(range(16)),
        "type_zero": [stream.header(0)] + stream.data_beats(range(8)),
        "tx_over": [stream.header(stream.TILE, 65, 1)] + stream.data_beats(pixels),
        "header_tlast": [stream.header(stream.TILE, 1, 1, last=True)],
        "window_header_tlast": [stream.header(stream.WINDOW, last=True)],
        "otf_zone12": [stream.header(stream.OTF, 12)] + stream.data_beats(otf_words),
        "short_zone_table": [stream.header(stream.ZONE_TABLE)] + stream.data_beats([15] * 64),
        "long_zone_table": [stream.header(stream.ZONE_TABLE)] + stream.data_beats([15] * 72),
        "short_window": [stream.header(stream.WINDOW)] + stream.data_beats([0x4000] * 12),
        "long_window": [stream.header(stream.WINDOW)] + stream.data_beats([0x4000] * 20),
        "short_noise": [stream.header(stream.NOISE_TABLE)] + stream.data_beats([0xFFFF] * 12),
        "long_noise": [stream.header(stream.NOISE_TABLE)] + stream.data_beats([0xFFFF] * 20),
    }


def altered_tile(kind, tx, ty, pixels):
    beats = stream.tile_packet(tx, ty, pixels)
    if kind == "short_tile":
        return stream.close([(data, False) for data, _ in beats[:41]])
    if kind == "long_tile":
        extra = [(stream.pack([7, 7, 7, 7]), False)] * 6
        return stream.close([(data, False) for data, _ in beats] + extra)
    return beats


def otf_variant(kind, zone, otf):
    beats = stream.otf_packet(zone, otf)
    if kind == "short_otf":
        return stream.close([(data, False) for data, _ in beats[:101]])
    if kind == "long_otf":
        extra = [(stream.pack([0, 0, 0, 0]), False)] * 2
        return stream.close([(data, False) for data, _ in beats] + extra)
    return beats


def malformed_case(otfs, noise):
    segments = []
    packets = malformed_packets()
    small = {0: otfs[0], 1: otfs[6]}

    # one stripe with every case between good tiles
    width, height = 32, 16
    zone_table = padded([0, 0, 1, 1, 0])
    image = scenes.stripe(width, height, zone_table, otfs, seed=4)
    tiles = scenes.tiles_of(image, width, height)
    order = ["no_header", "unknown_type", "type_zero", "tx_over", "header_tlast", "window_header_tlast",
             "otf_zone12", "short_zone_table", "long_zone_table", "short_window", "long_window",
             "short_noise", "long_noise"]
    beats = configuration(small, padded([0, 0, 1, 12, 13]), noise)
    for index, (tx, ty, pixels) in enumerate(tiles):
        if index == 6:
            beats += altered_tile("short_tile", tx, ty, pixels)
        elif index == 8:
            beats += altered_tile("long_tile", tx, ty, pixels)
        else:
            beats += stream.tile_packet(tx, ty, pixels)
        if index < len(order):
            beats += packets[order[index]]
        if index == 4:
            beats += otf_variant("short_otf", 1, otfs[6])
        if index == 9:
            beats += otf_variant("long_otf", 0, otfs[0])
        if index == 11:
            beats += stream.otf_packet(1, otfs[6])
    segments.append(Segment(beats))

    # one case per segment, each after a core reset
    width, height = 16, 8
    zone_table = padded([0, 0, 0])
    image = scenes.stripe(width, height, zone_table, otfs, seed=5)
    tiles = scenes.tiles_of(image, width, height)
    kinds = order + ["short_tile", "long_tile", "short_otf", "long_otf", "zone_over"]
    for kind in kinds:
        table = padded([0, 12, 13]) if kind == "zone_over" else zone_table
        beats = configuration({0: otfs[0]}, table, noise)
        for index, (tx, ty, pixels) in enumerate(tiles):
            if index == 4 and kind in ("short_tile", "long_tile"):
                beats += altered_tile(kind, tx, ty, pixels)
            else:
                beats += stream.tile_packet(tx, ty, pixels)
            if index == 2:
                if kind in packets:
                    beats += packets[kind]
                elif kind in ("short_otf", "long_otf"):
                    beats += otf_variant(kind, 0, otfs[3])
        segments.append(Segment(beats))
    case = Case("malformed", segments)
    case.notes = ["segment 0: every case in one stripe"] + [f"segment {i + 1}: {kind}" for i, kind in enumerate(kinds)]
    return case


def saturation_otf():
    grid = np.ones((16, 16), dtype=np.complex128)
    grid[8, 8] = 0.125
    grid[0, 2] = grid[0, 14] = 0
    for bin_index in [(1, 0), (15, 0), (0, 1), (0, 15), (1, 1), (15, 15), (1, 15), (15, 1)]:
        grid[bin_index] = 0.01
    return scenes.to_bin_order(grid)


def saturation_case():
    width, height = 16, 8
    rows, columns = np.mgrid[0:height + 16, 0:width + 16]
    checkerboard = np.where((rows + columns) % 2 == 0, 0, 4095)
    ramp = np.clip((columns * 4095) // (width + 15), 0, 4095)
    spot = np.where((np.abs(rows - 12) < 3) & (np.abs(columns - 12) < 3), 4095, 0)
    beats = configuration({0: saturation_otf()}, [0] * stream.TILE_COLUMNS, [bitexact.GAMMA_MIN] * 16)
    for image in (checkerboard, ramp, spot):
        beats += stripe_beats(image, width, height)
    return Case("saturation", [Segment(beats, strict=False)], with_float=False)


FLAT_LEVELS = (0, 1, 4, 1000, 2047, 2048, 3000, 4094, 4095)


def flat_otf():
    otf = np.zeros((256, 2), dtype=np.int64)
    otf[:, 0] = bitexact.OTF_ONE
    return otf


def flatfield_case():
    width, height = 32, 16
    beats = configuration({0: flat_otf()}, [0] * stream.TILE_COLUMNS, [bitexact.GAMMA_MIN] * 16)
    for level in FLAT_LEVELS:
        beats += stripe_beats(np.full((height + 16, width + 16), level), width, height)
    return Case("flatfield", [Segment(beats)])


def gaussian_grid(width, shift_rows=0, width_columns=None):
    """Gaussian OTF on the (kr, kc) grid, its point spread function moved down by shift_rows pixels; with
    width_columns the spread along a row differs from that down a column"""
    fr = scenes.signed_frequency()[:, None]
    fc = scenes.signed_frequency()[None, :]
    across = width if width_columns is None else width_columns
    grid = np.exp(-2 * np.pi ** 2 * (width ** 2 * fr ** 2 + across ** 2 * fc ** 2)) * np.exp(-2j * np.pi * fr * shift_rows)
    otf = scenes.to_bin_order(grid)
    bitexact.check_otf(otf)
    return otf


# legal windows other than the sine-squared default
BOXCAR_WINDOW = np.array([1] * 4 + [65535] * 8 + [1] * 4, dtype=np.int64)
HALF_WINDOW = np.array([65535] * 8 + [1] * 8, dtype=np.int64)


def wideblur_case():
    """legal lenses whose gain lies above 1 where the window's own spectrum is, on flat and busy stripes"""
    parts = [
        # window, OTF width, PSF offset, g, zones, stripe
        (bitexact.SINE_SQUARED_WINDOW, 3.0, 0, 2234, 12, ("flat", 4095, 64)),
        (None, None, None, None, None, ("flat", 3072, 64)),
        (BOXCAR_WINDOW, 1.0, 0, 131, 1, ("flat", 4095, 64)),
        (None, None, None, None, None, ("flat", 3602, 64)),
        (bitexact.SINE_SQUARED_WINDOW, 3.5, 0, 10561, 1, ("scene", 3, 96)),
        (None, 1.0, 4, 131, 1, ("scene", 4, 96)),
        (BOXCAR_WINDOW, 1.0, 0, 131, 1, ("scene", 5, 96)),
    ]
    height = 16
    blur = {0: scenes.gaussian_otf(1.0, 0, 0, 0)}
    beats = []
    for window, width, offset, gamma_code, zones, (kind, value, stripe_width) in parts:
        if width is not None:
            otf = gaussian_grid(width, offset)
            zone_table = [tx % zones for tx in range(stream.TILE_COLUMNS)]
            beats += configuration({zone: otf for zone in range(zones)}, zone_table, [gamma_code] * 16, window)
        if kind == "flat":
            image = np.full((height + 16, stripe_width + 16), value)
        else:
            image = scenes.stripe(stripe_width, height, [0] * stream.TILE_COLUMNS, blur, seed=value)
        beats += stripe_beats(image, stripe_width, height)
    return Case("wideblur", [Segment(beats)])


def halo_otf(core, width):
    """lens of a sharp core holding a share core of the light and a Gaussian halo of the given width"""
    fr = scenes.signed_frequency()[:, None]
    fc = scenes.signed_frequency()[None, :]
    grid = core + (1 - core) * np.exp(-2 * np.pi ** 2 * width ** 2 * (fr ** 2 + fc ** 2))
    otf = scenes.to_bin_order(grid.astype(np.complex128))
    bitexact.check_otf(otf)
    return otf


def lens_case():
    """saturated light sources and natural stripes through two lenses with a halo, at g = 16"""
    beats = []
    for core, width in ((0.3, 3.0), (0.25, 2.0)):
        otf = halo_otf(core, width)
        beats += configuration({0: otf}, [0] * stream.TILE_COLUMNS, [bitexact.GAMMA_MIN] * 16)
        beats += stripe_beats(scenes.light_sources(64, 32, otf), 64, 32)
        for seed in (1, 2, 3):
            beats += stripe_beats(scenes.stripe(256, 32, [0] * stream.TILE_COLUMNS, {0: otf}, seed), 256, 32)
    return Case("lens", [Segment(beats)])


def flatlens_case():
    """bright flat fields through Gaussian lenses of 3 to 6 pixels at the least g of a gain of 4"""
    parts = [
        # window, lens width, level
        (bitexact.SINE_SQUARED_WINDOW, 4.0, 4000),
        (BOXCAR_WINDOW, 3.5, 3500),
        (BOXCAR_WINDOW, 3.0, 3700),
        (BOXCAR_WINDOW, 6.0, 3900),
        (BOXCAR_WINDOW, 4.3, 4000),
    ]
    width, height = 64, 32
    beats = []
    for window, lens_width, level in parts:
        otf = gaussian_grid(lens_width)
        beats += configuration({0: otf}, [0] * stream.TILE_COLUMNS, [scenes.least_gamma(otf)] * 16, window)
        beats += stripe_beats(np.full((height + 16, width + 16), level), width, height)
    return Case("flatlens", [Segment(beats)])


def targets_case():
    """bar, checkerboard and backlight targets and lifted natural stripes through strong lenses"""
    width, height = 128, 32
    halo_a = halo_otf(0.3, 3.0)
    halo_b = halo_otf(0.25, 2.0)
    wide = gaussian_grid(4.0)
    workload = gaussian_grid(1.0)
    parts = [
        # window, OTF, g, stripe
        (bitexact.SINE_SQUARED_WINDOW, halo_b, 16, scenes.bar_target(width, height, halo_b, 24, 50, 3700, 1)),
        (None, halo_b, 16, scenes.bar_target(width, height, halo_b, 32, 100, 4000, 2)),
        (None, halo_b, 16, scenes.checkerboard_target(width, height, halo_b, 20, 100, 3900, 3)),
        (None, halo_b, 16, scenes.backlit_parts(width, height, halo_b, 150, 4000, 4)),
        (None, halo_a, 16, scenes.bar_target(width, height, halo_a, 32, 100, 4000, 5)),
        (None, halo_a, 16, scenes.bar_target(width, height, halo_a, 24, 50, 3700, 6)),
        (None, workload, scenes.least_gamma(workload), scenes.bar_target(width, height, workload, 24, 0, 4095, 7)),
        (None, wide, scenes.least_gamma(wide), scenes.lifted_scene(width, height, wide, 1600, 8)),
        (BOXCAR_WINDOW, gaussian_grid(3.5), scenes.least_gamma(gaussian_grid(3.5)),
         scenes.lifted_scene(width, height, gaussian_grid(3.5), 1000, 9)),
    ]
    beats = []
    for window, otf, gamma_code, image in parts:
        beats += configuration({0: otf}, [0] * stream.TILE_COLUMNS, [gamma_code] * 16, window)
        beats += stripe_beats(image, width, height)
    return Case("targets", [Segment(beats)])


def checkers_case():
    """full-contrast checkerboards and bars through wide, elongated and off-centre Gaussian lenses at the least
    g of a gain of 4, where the Laplacian term is most of the denominator"""
    width, height = 64, 32
    parts = [
        # window, OTF, target
        (bitexact.SINE_SQUARED_WINDOW, gaussian_grid(4.0), ("checker", 10, 100, 3700, 7)),
        (BOXCAR_WINDOW, gaussian_grid(4.0), ("checker", 16, 100, 3700, 7)),
        (bitexact.SINE_SQUARED_WINDOW, gaussian_grid(6.0), ("checker", 16, 100, 3700, 7)),
        (BOXCAR_WINDOW, gaussian_grid(3.5), ("checker", 16, 100, 3700, 7)),
        (bitexact.SINE_SQUARED_WINDOW, gaussian_grid(0.72, 0, 5.44), ("checker", 14, 137, 3677, 507)),
        (BOXCAR_WINDOW, gaussian_grid(1.09, 0, 5.82), ("bars", 20, 45, 3792, 503)),
        (BOXCAR_WINDOW, gaussian_grid(4.0, 3), ("checker", 10, 90, 3889, 607)),
    ]
    beats = []
    for window, otf, (kind, size, dark, bright, seed) in parts:
        if kind == "checker":
            image = scenes.checkerboard_target(width, height, otf, size, dark, bright, seed)
        else:
            image = scenes.bar_target(width, height, otf, size, dark, bright, seed)
        beats += configuration({0: otf}, [0] * stream.TILE_COLUMNS, [scenes.least_gamma(otf)] * 16, window)
        beats += stripe_beats(image, width, height)
    return Case("checkers", [Segment(beats)])


def haloboxcar_case():
    """lifted natural stripes through halo lens A at g = 16 and the Gaussian lens of 4 pixels with the boxcar
    window, whose spectrum puts a gain above 3 on most bins"""
    width, height = 64, 32
    halo_a = halo_otf(0.3, 3.0)
    wide = gaussian_grid(4.0)
    parts = [(halo_a, 16, 1073, 200), (halo_a, 16, 1288, 201), (halo_a, 16, 1005, 234), (halo_a, 16, 1061, 238),
             (halo_a, 16, 1535, 240), (wide, scenes.least_gamma(wide), 598, 300)]
    beats = []
    for otf, gamma_code, lift, seed in parts:
        beats += configuration({0: otf}, [0] * stream.TILE_COLUMNS, [gamma_code] * 16, BOXCAR_WINDOW)
        beats += stripe_beats(scenes.lifted_scene(width, height, otf, lift, seed), width, height)
    return Case("haloboxcar", [Segment(beats)])


def widelens_case():
    """bars through Gaussian lenses of 9.4 to 10.5 pixels at the least g of a gain of 4, whose OTF is a few
    LSB at the first bins, and a cosine through a lens whose OTF is 1 LSB at bins (0, 1) and (0, 15)"""
    width, height = 64, 32
    beats = []
    for lens_width in (9.4, 10.0, 10.5):
        otf = gaussian_grid(lens_width)
        beats += configuration({0: otf}, [0] * stream.TILE_COLUMNS, [scenes.least_gamma(otf)] * 16,
                               bitexact.SINE_SQUARED_WINDOW)
        beats += stripe_beats(scenes.bar_target(width, height, otf, 20, 50, 3900, 5), width, height)
    grid = np.zeros((16, 16), dtype=np.complex128)
    grid[0, 0] = 1
    grid[0, 1] = grid[0, 15] = 1 / 16384
    otf = scenes.to_bin_order(grid)
    column = np.arange(width + 16)
    image = np.tile(np.floor(2048.5 + 250 * np.cos(2 * np.pi * column / 16)), (height + 16, 1)).astype(np.int64)
    beats += configuration({0: otf}, [0] * stream.TILE_COLUMNS, [44] * 16)
    beats += stripe_beats(image, width, height)
    return Case("widelens", [Segment(beats)])


def highgain_case(otfs, noise):
    width, height = 64, 16
    zone_table = padded([11] * 9)
    image = scenes.bright_strokes(width, height, otfs[11], seed=1)
    beats = configuration({11: otfs[11]}, zone_table, noise)
    beats += stripe_beats(image, width, height)
    # Short stripes whose first pixel is 4095 and the rest dark centre their first tile on 4096. With
    # a window whose coefficients are 1 in its first half, the offset's share of bins kc = 1 and 15
    # then lies mostly in the imaginary part, at the forward row's largest exponent.
    beats += stream.window_packet(HALF_WINDOW)
    rng = np.random.default_rng(7)
    for _ in range(12):
        image = rng.integers(0, 40, (16 + 16, 8 + 16))
        image[0, 0] = 4095
        beats += stripe_beats(image, 8, 16)
    beats += stream.window_packet(bitexact.SINE_SQUARED_WINDOW)
    return Case("highgain", [Segment(beats)])


def reset_case(otfs, noise):
    width, height = 16, 8
    zone_table = padded([4, 4, 4])
    image = scenes.stripe(width, height, zone_table, otfs, seed=6)
    beats = stripe_beats(image, width, height)
    beats += configuration({4: otfs[4]}, zone_table, noise)
    beats += stripe_beats(image, width, height)
    return Case("reset", [Segment(beats)])


# running and writing

def evaluate(case, filter_output_bits):
    for segment in case.segments:
        segment.result = stream.run(segment.beats, strict=segment.strict, with_float=case.with_float,
                                    filter_output_bits=filter_output_bits)


def case_files(case):
    in_lines, out_lines, float_lines, table = [], [], [], []
    for segment in case.segments:
        result = segment.result
        out_beats = result.output_beats()
        clean = result.first_malformed_beat if result.first_malformed_beat is not None else len(segment.beats)
        table += [len(in_lines), len(segment.beats), len(out_lines), len(out_beats), result.status_error, clean]
        in_lines += stream.beat_lines(segment.beats)
        out_lines += stream.beat_lines(out_beats)
        if case.with_float:
            float_lines += stream.beat_lines(result.float_beats(), with_last=False)
    meta = [len(in_lines), len(out_lines), len(float_lines), len(case.segments)] + table
    files = {
        f"{case.name}_in.hex": (f"{NOTE}: case {case.name}, input beats {{tlast, tdata}}", in_lines),
        f"{case.name}_out.hex": (f"{NOTE}: case {case.name}, expected output beats {{tlast, tdata}}", out_lines),
        f"{case.name}_meta.hex": (f"{NOTE}: case {case.name}, {META_FIELDS}", [f"{value:08x}" for value in meta]),
    }
    if case.with_float:
        files[f"{case.name}_float.hex"] = (f"{NOTE}: case {case.name}, floating-point model pixels per output beat",
                                           float_lines)
    return files


def file_text(note, lines):
    return "".join([f"// {note}\n"] + [line + "\n" for line in lines])


def accuracy(case):
    result = case.segments[0].result
    exact = np.array(result.blocks)
    reference = np.array(result.float_blocks)
    unrounded = np.array(result.float_values)
    difference = np.abs(exact - reference)
    return {
        "pixels_within_1lsb_pct": 100.0 * np.count_nonzero(difference <= 1) / exact.size,
        "rms_error_lsb": float(np.sqrt(np.mean((exact - reference) ** 2.0))),
        "rms_error_unrounded_lsb": float(np.sqrt(np.mean((exact - np.clip(unrounded, 0, 4095)) ** 2))),
        "max_error_lsb": int(difference.max()),
        "largest_gain": result.largest_gain,
        "filter_saturations": result.saturations.get("filter", 0),
        "line_store_saturations": result.saturations.get("line store", 0),
        "share_saturations": result.saturations.get("inverse row", 0),
    }


def flatfield_report(case):
    result = case.segments[0].result
    per_stripe = len(result.blocks) // len(FLAT_LEVELS)
    lines = []
    for index, level in enumerate(FLAT_LEVELS):
        blocks = np.array(result.blocks[index * per_stripe:(index + 1) * per_stripe])
        deviation = blocks - level
        lines.append((level, int(np.count_nonzero(deviation)), int(np.abs(deviation).max()), blocks.size))
    return lines


def build_cases(filter_output_bits):
    otfs = scenes.lens()
    noise = scenes.noise_table(otfs)
    cases = [workload_case(otfs, noise), config_case(otfs, noise), width8_case(otfs, noise),
             malformed_case(otfs, noise), saturation_case(), flatfield_case(), highgain_case(otfs, noise),
             reset_case(otfs, noise), wideblur_case(), lens_case(), flatlens_case(), targets_case(), checkers_case(),
             haloboxcar_case(), widelens_case()]
    for case in cases:
        evaluate(case, filter_output_bits)
    return {case.name: case for case in cases}, noise


def main():
    parser = argparse.ArgumentParser(description="bench cases from the bit-exact and floating-point models")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("--filter-output-bits", type=int, default=bitexact.FILTER_OUTPUT_BITS,
                        help="width of the filter output; other than 16 departs from the specification")
    arguments = parser.parse_args()

    cases, noise = build_cases(arguments.filter_output_bits)
    print(f"noise table g: {' '.join(str(int(g)) for g in noise)}")
    failures = 0
    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
    for case in cases.values():
        for name, (note, lines) in case_files(case).items():
            path = os.path.join(arguments.out, name)
            text = file_text(note, lines)
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    print(f"DIFFERS {path}")
                    failures += 1
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        segments = case.segments
        print(f"case {case.name}: segments {len(segments)}, "
              f"input beats {sum(len(s.beats) for s in segments)}, "
              f"tiles {sum(len(s.result.tiles) for s in segments)}, "
              f"blocks {sum(len(s.result.blocks) for s in segments)}, "
              f"status_error {' '.join(str(s.result.status_error) for s in segments)}")
        for note in case.notes:
            print(f"  {note}")
        if case.name == "saturation":
            print(f"  saturated values: {segments[0].result.saturations}")

    if arguments.filter_output_bits != bitexact.FILTER_OUTPUT_BITS:
        print(f"note: filter output of {arguments.filter_output_bits} bits departs from the specification")
    judged = ("workload", "wideblur", "lens", "flatlens", "targets", "checkers", "haloboxcar", "widelens")
    for name in ("highgain",) + judged:
        figures = accuracy(cases[name])
        for key, value in figures.items():
            print(f"{name} {key} {value:.4f}" if isinstance(value, float) else f"{name} {key} {value}")
        if figures["line_store_saturations"] or figures["share_saturations"]:
            print(f"MISS {name}: a partial sum or a share left its format")
            failures += 1
        if figures["pixels_within_1lsb_pct"] < 99.9:
            print(f"MISS {name}: accuracy {figures['pixels_within_1lsb_pct']:.3f}% is below 99.9%")
            if name in judged:
                failures += 1

    flat = flatfield_report(cases["flatfield"])
    for level, wrong, largest, pixels in flat:
        state = "equal" if wrong == 0 else f"{wrong} of {pixels} pixels off by up to {largest}"
        print(f"flatfield level {level}: {state}")
        if largest > 1:
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
