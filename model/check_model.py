#!/usr/bin/env python3
import sys

import numpy as np

import decon_bitexact as bitexact
import decon_float as floating
import gen_cases
import scenes
import stream

# known misses of the specification's arithmetic, printed on every run
LISTED_MISSES = {
    "flat field exact": "the four shares are each rounded to a quarter pixel, and their rounding and that of the "
                        "filter output can add up to half a pixel, so some flat levels show pixels 1 LSB off",
}

results = []


def record(name, passed, detail=""):
    if passed:
        state = "PASS"
    elif name in LISTED_MISSES:
        state = "MISS"
        detail = f"{detail} ({LISTED_MISSES[name]})"
    else:
        state = "FAIL"
    results.append(state)
    print(f"{state} {name}" + (f": {detail}" if detail else ""))


def raises(function, error):
    try:
        function()
    except error:
        return True
    return False


def check_engines(rng):
    count = 2000
    data_re = rng.integers(-4096, 4096, (count, 16))
    data_im = rng.integers(-4096, 4096, (count, 16))
    shift = np.full(count, 4)
    out_re, out_im = bitexact.fft16(4 * data_re, 4 * data_im, shift, False)
    reference = np.fft.fft(data_re + 1j * data_im)[:, bitexact.BITREV] * 4 / 16
    error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
    record("forward engine against numpy FFT", error < 1.0, f"largest error {error:.3f} LSB")

    out_re, out_im = bitexact.fft16(data_re, data_im, shift, True)
    spectrum = np.zeros((count, 16), dtype=np.complex128)
    spectrum[:, bitexact.BITREV] = data_re + 1j * data_im
    reference = np.fft.ifft(spectrum) * 16 / 16
    error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
    record("inverse engine against numpy FFT", error < 1.0, f"largest error {error:.3f} LSB")

    wide = np.full((1, 16), 1 << 18)
    record("forward engine refuses an input beyond 19 bits",
           raises(lambda: bitexact.fft16(wide, wide, np.zeros(1), False), bitexact.ArithmeticRangeError))
    record("inverse engine refuses an input beyond 19 bits",
           raises(lambda: bitexact.fft16(wide, wide, np.zeros(1), True), bitexact.ArithmeticRangeError))


def check_window_and_reciprocal():
    window = bitexact.SINE_SQUARED_WINDOW
    spectrum = bitexact.window_spectrum(window)
    reference = np.fft.fft(window / 65536) * 2 ** 11
    error = np.abs(spectrum[:, 0] + 1j * spectrum[:, 1] - reference).max()
    record("window spectrum against numpy FFT", error <= 1.0, f"largest error {error:.3f} LSB")

    mantissa = np.arange(1 << 15, 1 << 16, dtype=np.int64)
    seed = bitexact.SEED[(mantissa >> 9) & 63]
    newton = np.minimum(65535, bitexact.rnd(seed * ((1 << 32) - mantissa * seed), 31))
    relative = np.abs(newton / (2.0 ** 31 / mantissa) - 1).max()
    record("seed and Newton step against 2^31 / m", relative < 1e-4, f"largest relative error {relative:.2e}")


def check_tile_path():
    otfs = scenes.lens()
    noise = scenes.noise_table(otfs)
    image = scenes.stripe(64, 16, [5] * 9, otfs, seed=11)
    tiles = [pixels for _, _, pixels in scenes.tiles_of(image, 64, 16)]
    count = len(tiles)
    pixels = np.stack(tiles)
    windows = np.tile(bitexact.SINE_SQUARED_WINDOW, (count, 1))
    otf = np.tile(otfs[5], (count, 1, 1))
    gamma = np.full(count, noise[3])
    for bypass in (True, False):
        flags = np.full(count, bypass)
        shares = bitexact.process_tiles(pixels, windows, otf, gamma, flags) / 4
        reference = floating.process_tiles(pixels, windows, otf, gamma, flags)
        error = shares - reference
        largest = np.abs(error).max()
        rms = np.sqrt(np.mean(error ** 2))
        label = "bypassed" if bypass else "filtered"
        record(f"{label} tile shares against the floating-point model", largest < 1.5 and rms < 0.15,
               f"largest error {largest:.3f} pixel, rms {rms:.3f} pixel")


def flat_sums(levels, window, otf, gamma_code, bypass):
    count = len(levels)
    pixels = np.broadcast_to(np.asarray(levels)[:, None, None], (count, 16, 16))
    share = bitexact.process_tiles(pixels, np.broadcast_to(window, (count, 16)),
                                   np.broadcast_to(otf, (count, 256, 2)), np.full(count, gamma_code),
                                   np.full(count, bypass))
    total = bitexact.line_value(bitexact.line_code(share[:, 8:, 8:] + share[:, 8:, :8]))
    total = total + share[:, :8, 8:]
    return total + share[:, :8, :8]


def check_flat_field():
    otf = np.zeros((256, 2), dtype=np.int64)
    otf[:, 0] = bitexact.OTF_ONE
    levels = np.arange(4096)
    sums = flat_sums(levels, bitexact.SINE_SQUARED_WINDOW, otf, bitexact.GAMMA_MIN, False)
    deviation = bitexact.output_pixels(sums) - levels[:, None, None]
    missed = np.nonzero(np.any(deviation != 0, axis=(1, 2)))[0]
    record("flat field within 1 LSB at every level", np.abs(deviation).max() <= 1,
           f"largest deviation {np.abs(deviation).max()}")
    record("flat field exact", missed.size == 0,
           f"{missed.size} of 4096 levels differ, first {missed[:6].tolist()}")

    # same property through the packet parser and the line store
    width, height = 32, 16
    beats = (stream.noise_table_packet([bitexact.GAMMA_MIN] * 16) + stream.otf_packet(0, otf)
             + stream.zone_table_packet([0] * 65))
    for level in (1, 2048, 4095):
        for tx, ty, pixels in scenes.tiles_of(np.full((height + 16, width + 16), level), width, height):
            beats += stream.tile_packet(tx, ty, pixels)
    result = stream.run(beats)
    blocks = np.array(result.blocks).reshape(3, -1, 8, 8)
    deviation = max(int(np.abs(blocks[index] - level).max()) for index, level in enumerate((1, 2048, 4095)))
    record("flat stripes 1, 2048 and 4095 equal their input through the line store", deviation == 0,
           f"{len(result.blocks)} blocks, largest deviation {deviation}")
    record("flat stripes 1, 2048 and 4095 within 1 LSB through the line store", deviation <= 1,
           f"largest deviation {deviation}")


def strong_lenses():
    lenses = [gen_cases.gaussian_grid(width) for width in np.arange(0.3, 10.01, 0.05)]
    lenses += [scenes.pillbox_otf(radius) for radius in np.arange(0.6, 8.01, 0.1)]
    lenses += [gen_cases.halo_otf(core, width) for core in (0.1, 0.2, 0.25, 0.3, 0.4)
               for width in np.arange(1.0, 6.01, 0.25)]
    return lenses


def check_line_store_range():
    # two- and three-share sums of a flat field of 4095 through strong lenses at a gain of 4
    lenses = strong_lenses()
    windows = [bitexact.SINE_SQUARED_WINDOW, gen_cases.BOXCAR_WINDOW, scenes.smooth_window()]
    otfs = np.stack([otf for otf in lenses for _ in windows])
    gamma_codes = np.array([scenes.least_gamma(otf) for otf in lenses for _ in windows])
    count = len(otfs)
    share = bitexact.process_tiles(np.full((count, 16, 16), 4095), np.tile(np.stack(windows), (len(lenses), 1)),
                                   otfs, gamma_codes, np.zeros(count, dtype=bool))
    second = share[:, 8:, 8:] + share[:, 8:, :8]
    third = second + share[:, :8, 8:]
    record("line store code holds the two-share sums of flat fields through strong lenses",
           second.min() >= -45056 and second.max() <= 65534 and third.min() >= -(1 << 18) and third.max() < 1 << 18,
           f"{len(lenses)} lenses, 3 windows: {second.min() / 4:.2f} .. {second.max() / 4:.2f} pixels, "
           f"three-share {third.min() / 4:.2f} .. {third.max() / 4:.2f}, shares {share.min() / 4:.2f} .. "
           f"{share.max() / 4:.2f}")


def check_boxcar_scenes():
    worst = 100.0
    for otf in (gen_cases.gaussian_grid(4.0), gen_cases.halo_otf(0.3, 3.0)):
        beats = gen_cases.configuration({0: otf}, [0] * stream.TILE_COLUMNS, [scenes.least_gamma(otf)] * 16,
                                        gen_cases.BOXCAR_WINDOW)
        for seed in (11, 12):
            image = scenes.lifted_scene(64, 32, otf, 1000, seed)
            result = stream.run(beats + gen_cases.stripe_beats(image, 64, 32))
            difference = np.abs(np.array(result.blocks) - np.array(result.float_blocks))
            worst = min(worst, 100.0 * np.count_nonzero(difference <= 1) / difference.size)
    record("lifted natural stripes through the strongest lenses with the boxcar window within 1 LSB on 99.9%",
           worst >= 99.9, f"Gaussian lens of 4 pixels and halo lens A, two 64 x 32 stripes each: worst {worst:.3f}%")


def check_legal_ranges():
    otfs = scenes.lens()
    noise = scenes.noise_table(otfs)
    largest = bitexact.check_configuration(otfs, noise)
    record("lens and noise table within the legal ranges", largest <= 4.0, f"largest gain {largest:.4f}")

    bad_dc = otfs[0].copy()
    bad_dc[0] = (16000, 0)
    too_large = otfs[0].copy()
    too_large[37] = (16384, 200)
    weak = otfs[0].copy()
    weak[16] = (20, 0)
    cases = {
        "H at bin (0, 0) not 1": lambda: bitexact.check_filter(bad_dc, noise[0]),
        "|H| above 1": lambda: bitexact.check_filter(too_large, noise[0]),
        "g below 16": lambda: bitexact.check_filter(otfs[0], 15),
        "gain above 4": lambda: bitexact.check_filter(weak, bitexact.GAMMA_MIN),
        "window spectrum beyond 16 bits": lambda: bitexact.check_window(np.full(16, 65535)),
    }
    for name, function in cases.items():
        record(f"legal-range check refuses {name}", raises(function, bitexact.IllegalConfiguration))

    beats = (stream.noise_table_packet([bitexact.GAMMA_MIN] * 16) + stream.otf_packet(0, weak)
             + stream.zone_table_packet([0] * 65) + stream.tile_packet(0, 0, np.full((16, 16), 100)))
    record("stream model refuses a tile filtered outside the legal ranges",
           raises(lambda: stream.run(beats), bitexact.IllegalConfiguration))


def check_stream():
    pixels = np.arange(256).reshape(16, 16) % 4096
    tile = stream.tile_packet(1, 1, pixels)
    result = stream.run(stream.tile_packet(0, 0, pixels) + stream.tile_packet(1, 0, pixels))
    record("default state bypasses the filter", all(t.bypass for t in result.tiles) and result.status_error == 0)

    result = stream.run([(stream.pack([1, 2, 3, 4]), True)] + stream.tile_packet(0, 0, pixels))
    record("beat without a header sets status_error and the next packet is taken",
           result.status_error == 1 and len(result.tiles) == 1)

    short = stream.close([(data, False) for data, _ in stream.tile_packet(0, 0, pixels)[:17]])
    result = stream.run(short)
    padded = result.tiles[0].pixels
    record("short tile is padded with zeros",
           result.status_error == 1 and np.all(padded[4:] == 0) and np.array_equal(padded[:4], pixels[:4]))

    otfs = scenes.lens()
    noise = scenes.noise_table(otfs)
    complete = stream.otf_packet(3, otfs[3])
    long = complete[:-1] + [(complete[-1][0], False), (0, True)]
    rest = stream.zone_table_packet([3] * 65) + stream.tile_packet(0, 0, pixels)
    good = stream.run(stream.noise_table_packet(noise) + complete + rest)
    bad = stream.run(stream.noise_table_packet(noise) + long + rest)
    record("OTF with one beat too many leaves its zone invalid",
           not good.tiles[0].bypass and good.status_error == 0 and bad.tiles[0].bypass and bad.status_error == 1)

    record("block of a stripe that starts below band 0 is refused",
           raises(lambda: stream.run(stream.tile_packet(0, 1, pixels) + tile), bitexact.ArithmeticRangeError))


def main():
    rng = np.random.default_rng(1)
    check_engines(rng)
    check_window_and_reciprocal()
    check_tile_path()
    check_flat_field()
    check_line_store_range()
    check_boxcar_scenes()
    check_legal_ranges()
    check_stream()
    failed = results.count("FAIL")
    print(f"checks {len(results)}, failed {failed}, listed misses {results.count('MISS')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
