#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

import decon_bitexact as bitexact
import decon_float as floating

MARKER = 0xDEC0
TILE, OTF, ZONE_TABLE, WINDOW, NOISE_TABLE = 1, 2, 3, 4, 5
DATA_BEATS = {TILE: 64, OTF: 128, ZONE_TABLE: 17, WINDOW: 4, NOISE_TABLE: 4}
ZONES = 12
TILE_COLUMNS = 65


# beat packing

def pack(lanes):
    return sum((int(value) & 0xFFFF) << (16 * lane) for lane, value in enumerate(lanes))


def unpack(data):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(4)]


def header(kind, lane1=0, lane2=0, last=False):
    return (pack([kind, lane1, lane2, MARKER]), last)


def data_beats(words):
    words = [int(word) & 0xFFFF for word in words]
    words += [0] * (-len(words) % 4)
    beats = [(pack(words[i:i + 4]), False) for i in range(0, len(words), 4)]
    return close(beats)


def close(beats):
    if beats:
        beats[-1] = (beats[-1][0], True)
    return beats


def tile_packet(tx, ty, pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    return [header(TILE, tx, ty)] + data_beats(pixels.reshape(256))


def otf_packet(zone, otf):
    otf = np.asarray(otf, dtype=np.int64)
    return [header(OTF, zone)] + data_beats(otf.reshape(512))


def zone_table_packet(zones):
    entries = list(zones) + [0] * (68 - len(zones))
    return [header(ZONE_TABLE)] + data_beats(entries)


def window_packet(window):
    return [header(WINDOW)] + data_beats(window)


def noise_table_packet(noise):
    return [header(NOISE_TABLE)] + data_beats(noise)


def block_beats(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    beats = []
    for i in range(16):
        row, half = divmod(i, 2)
        beats.append((pack(pixels[row, 4 * half:4 * half + 4]), i == 15))
    return beats


# configuration state

def default_state():
    return {
        "window": bitexact.SINE_SQUARED_WINDOW.copy(),
        "zone_table": np.full(TILE_COLUMNS, 15, dtype=np.int64),
        "otf": np.zeros((ZONES, 256, 2), dtype=np.int64),
        "otf_valid": np.zeros(ZONES, dtype=bool),
        "noise": np.zeros(16, dtype=np.int64),
    }


@dataclass
class Tile:
    tx: int
    ty: int
    pixels: np.ndarray
    window: np.ndarray
    zone: int
    bypass: bool
    otf: np.ndarray
    gamma_code: int
    first_beat: int
    short: bool = False


@dataclass
class Result:
    tiles: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    block_tiles: list = field(default_factory=list)
    float_blocks: list = field(default_factory=list)
    float_values: list = field(default_factory=list)
    status_error: int = 0
    first_malformed_beat: int = None
    malformed: list = field(default_factory=list)
    saturations: dict = field(default_factory=dict)
    largest_gain: float = 0.0

    def output_beats(self):
        return [beat for block in self.blocks for beat in block_beats(block)]

    def float_beats(self):
        return [beat for block in self.float_blocks for beat in block_beats(block)]


class Parser:
    def __init__(self, strict=True):
        self.state = default_state()
        self.strict = strict
        self.result = Result()
        self.mode = "header"
        self.packet = None

    def malformed(self, index, reason):
        self.result.status_error = 1
        start = self.packet["start"] if self.packet else index
        if self.result.first_malformed_beat is None:
            self.result.first_malformed_beat = start
        self.result.malformed.append((start, index, reason))

    def beat(self, index, data, last):
        lanes = unpack(data)
        if self.mode == "discard":
            if last:
                self.mode = "header"
                self.packet = None
            return
        if self.mode == "header":
            self.start_packet(index, lanes, last)
            return
        self.packet_beat(index, lanes, last)

    def start_packet(self, index, lanes, last):
        self.packet = None
        if lanes[3] != MARKER:
            self.malformed(index, "no header where due")
            self.mode = "header" if last else "discard"
            return
        if last:
            self.malformed(index, "header with tlast")
            return
        kind = lanes[0] & 0xF
        self.packet = {"kind": kind, "start": index, "count": 0, "words": []}
        if kind == TILE:
            if lanes[1] > 64:
                self.malformed(index, "tx above 64")
                self.mode = "discard"
                return
            self.packet.update(tx=lanes[1], ty=lanes[2])
        elif kind == OTF:
            zone = lanes[1] & 0xF
            if zone >= ZONES:
                self.malformed(index, "OTF zone 12 or above")
                self.mode = "discard"
                return
            self.packet["zone"] = zone
            self.state["otf_valid"][zone] = False
        elif kind not in DATA_BEATS:
            self.malformed(index, "unknown type")
            self.mode = "discard"
            return
        self.mode = "packet"

    def packet_beat(self, index, lanes, last):
        packet = self.packet
        kind = packet["kind"]
        expected = DATA_BEATS[kind]
        packet["count"] += 1
        count = packet["count"]

        if count > expected:
            if count == expected + 1:
                self.malformed(index, "long packet")
            if last:
                self.mode = "header"
                self.packet = None
            return

        if kind == OTF:
            zone = packet["zone"]
            bin_index = 2 * (count - 1)
            self.state["otf"][zone, bin_index] = [to_signed(lanes[0]), to_signed(lanes[1])]
            self.state["otf"][zone, bin_index + 1] = [to_signed(lanes[2]), to_signed(lanes[3])]
            if count == expected and last:
                if self.strict:
                    bitexact.check_otf(self.state["otf"][zone], zone)
                self.state["otf_valid"][zone] = True
        else:
            packet["words"].extend(lanes)

        if kind == TILE and count == expected:
            self.finish_tile(packet, short=False)
        if last:
            if count < expected:
                self.malformed(index, "short packet")
                if kind == TILE:
                    self.finish_tile(packet, short=True)
            elif kind in (ZONE_TABLE, WINDOW, NOISE_TABLE):
                self.commit_table(kind, packet["words"])
            self.mode = "header"
            self.packet = None

    def commit_table(self, kind, words):
        if kind == ZONE_TABLE:
            self.state["zone_table"] = np.array([word & 0xF for word in words[:TILE_COLUMNS]], dtype=np.int64)
        elif kind == WINDOW:
            window = np.array(words[:16], dtype=np.int64)
            if self.strict:
                bitexact.check_window(window)
            self.state["window"] = window
        else:
            self.state["noise"] = np.array(words[:16], dtype=np.int64)

    def finish_tile(self, packet, short):
        words = packet["words"] + [0] * (256 - len(packet["words"]))
        pixels = np.array(words[:256], dtype=np.int64).reshape(16, 16) & 0xFFF
        tx = packet["tx"]
        zone = int(self.state["zone_table"][tx])
        bypass = zone >= ZONES or not self.state["otf_valid"][zone]
        otf = np.zeros((256, 2), dtype=np.int64) if zone >= ZONES else self.state["otf"][zone].copy()
        mean = int(pixels.sum()) >> 8
        gamma_code = int(self.state["noise"][mean >> 8])
        if not bypass and self.strict:
            gain = bitexact.check_filter(otf, gamma_code, zone)
            self.result.largest_gain = max(self.result.largest_gain, gain)
        self.result.tiles.append(Tile(tx, packet["ty"], pixels, self.state["window"].copy(), zone, bypass,
                                      otf, gamma_code, packet["start"], short))


def to_signed(word):
    return word - 0x10000 if word & 0x8000 else word


def run(beats, strict=True, with_float=True, filter_output_bits=bitexact.FILTER_OUTPUT_BITS):
    """expected output of a stream that starts from the default state"""
    parser = Parser(strict)
    for index, (data, last) in enumerate(beats):
        parser.beat(index, data, last)
    result = parser.result
    tiles = result.tiles
    if not tiles:
        return result

    pixels = np.stack([tile.pixels for tile in tiles])
    windows = np.stack([tile.window for tile in tiles])
    otfs = np.stack([tile.otf for tile in tiles])
    gammas = np.array([tile.gamma_code for tile in tiles], dtype=np.int64)
    bypass = np.array([tile.bypass for tile in tiles])

    counter = bitexact.SaturationCounter()
    codes = bitexact.offset_codes(pixels, [tile.tx for tile in tiles], [tile.ty for tile in tiles])
    shares = bitexact.process_tiles(pixels, windows, otfs, gammas, bypass, counter,
                                    filter_output_bits=filter_output_bits, codes=codes)
    overlap = bitexact.OverlapAdd(counter)
    float_shares = floating.process_tiles(pixels, windows, otfs, gammas, bypass) if with_float else None
    float_overlap = floating.OverlapAdd()
    for index, tile in enumerate(tiles):
        sums = overlap.add(shares[index], tile.tx, tile.ty == 0)
        float_sums = float_overlap.add(float_shares[index], tile.tx, tile.ty) if with_float else None
        if sums is None:
            continue
        result.blocks.append(bitexact.output_pixels(sums))
        result.block_tiles.append(index)
        if with_float:
            if float_sums is None:
                raise ValueError(f"float model lacks a share of block of tile {index}")
            result.float_values.append(float_sums)
            result.float_blocks.append(floating.round_pixels(float_sums))
    result.saturations = counter.counts
    return result


# hex files

def read_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            beats.append((value & ((1 << 64) - 1), bool(value >> 64)))
    return beats


def beat_lines(beats, with_last=True):
    if with_last:
        return [f"{int(last):01x}{data:016x}" for data, last in beats]
    return [f"{data:016x}" for data, _ in beats]


def write_hex(path, lines, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="expected output of a stream from the default state, "
                                                 "as after rst_core_n")
    parser.add_argument("input", help="input beats, one {tlast, tdata} per line")
    parser.add_argument("--from-beat", type=int, default=0, help="first beat sent after the reset")
    parser.add_argument("--out", help="expected output beats")
    parser.add_argument("--float", dest="float_out", help="floating-point model pixels of the same blocks")
    parser.add_argument("--allow-illegal", action="store_true", help="run a configuration outside the legal ranges")
    arguments = parser.parse_args()

    beats = read_hex(arguments.input)[arguments.from_beat:]
    try:
        result = run(beats, strict=not arguments.allow_illegal)
    except bitexact.IllegalConfiguration as error:
        print(f"REFUSED configuration outside the legal ranges: {error}")
        return 1
    except bitexact.ArithmeticRangeError as error:
        # line and quarter store contents survive a reset, so a stripe has to start again at band 0
        print(f"REFUSED output not defined by the stream alone: {error}")
        return 1
    note = f"model/stream.py made this file from {arguments.input} beats {arguments.from_beat} onward"
    if arguments.out:
        write_hex(arguments.out, beat_lines(result.output_beats()), note)
    if arguments.float_out:
        write_hex(arguments.float_out, beat_lines(result.float_beats(), False), note)
    print(f"input_beats {len(beats)}")
    print(f"tiles {len(result.tiles)}")
    print(f"blocks {len(result.blocks)}")
    print(f"status_error {result.status_error}")
    for start, index, reason in result.malformed:
        print(f"malformed {reason} packet at beat {start + arguments.from_beat} "
              f"seen at beat {index + arguments.from_beat}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
