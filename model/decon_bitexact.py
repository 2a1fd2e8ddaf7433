import math

import numpy as np

INT64_LIMIT = 1 << 62
OTF_ONE = 16384
GAIN_LIMIT = 4.0
GAMMA_MIN = 16

FILTER_OUTPUT_BITS = 19


class ArithmeticRangeError(Exception):
    pass


class IllegalConfiguration(Exception):
    pass


def bitrev(index):
    return ((index & 1) << 3) | ((index & 2) << 1) | ((index & 4) >> 1) | ((index & 8) >> 3)


def round_nearest(value):
    return int(math.floor(value + 0.5))


BITREV = np.array([bitrev(i) for i in range(16)], dtype=np.int64)

# twiddles and window spectrum kernel share one table
TWIDDLE = np.array([(round_nearest(16384 * math.cos(2 * math.pi * n / 16)),
                     round_nearest(-16384 * math.sin(2 * math.pi * n / 16))) for n in range(16)],
                   dtype=np.int64)

SEED = np.array([min(65535, round_nearest(65536 / (1 + (i + 0.5) / 64))) for i in range(64)],
                dtype=np.int64)

LAPLACIAN = np.array([round_nearest(65536 * (2 - 2 * math.cos(2 * math.pi * k / 16))) for k in range(16)],
                     dtype=np.int64)

SINE_SQUARED_WINDOW = np.array([min(65535, round_nearest(65536 * math.sin(math.pi * (n + 0.5) / 16) ** 2))
                                for n in range(16)], dtype=np.int64)

# bin b of the filter order
BIN = np.arange(256)
BIN_KR = BITREV[BIN % 16]
BIN_KC = BITREV[BIN // 16]
BIN_FRAME = BIN // 16

# column exponent limits, from the inverse row engine's input
COLUMN_EXPONENT_MIN = -1
COLUMN_EXPONENT_MAX = 3


def check_range(value, bits, name, signed=True):
    value = np.asarray(value)
    if value.size == 0:
        return
    low = int(value.min())
    high = int(value.max())
    if signed:
        limit_low, limit_high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        limit_low, limit_high = 0, (1 << bits) - 1
    if low < limit_low or high > limit_high:
        raise ArithmeticRangeError(f"{name} spans {low} .. {high}, outside {bits} bits")


def guard(value, name):
    value = np.asarray(value)
    if value.size and int(np.abs(value).max()) >= INT64_LIMIT:
        raise ArithmeticRangeError(f"{name} too large for int64 arithmetic")
    return value


def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.left_shift(np.int64(1), np.maximum(shift - 1, 0))
    return np.where(shift > 0, (value + half) >> shift, value)


def rnde(value, shift):
    # round half to even
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    one = np.left_shift(np.int64(1), shift)
    remainder = value & (one - 1)
    half = one >> 1
    floor = value >> shift
    up = (remainder > half) | ((remainder == half) & (shift > 0) & ((floor & 1) == 1))
    return np.where(shift > 0, floor + up, value)


class SaturationCounter:
    def __init__(self):
        self.counts = {}

    def saturate(self, value, bits, name):
        value = np.asarray(value, dtype=np.int64)
        clipped = np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        self.counts[name] = self.counts.get(name, 0) + int(np.count_nonzero(clipped != value))
        return clipped

    def sat16(self, value, name):
        return self.saturate(value, 16, name)


def sat16(value):
    return np.clip(np.asarray(value, dtype=np.int64), -32768, 32767)


def sat18(value):
    return np.clip(np.asarray(value, dtype=np.int64), -(1 << 17), (1 << 17) - 1)


# line store code: quarter pixels in -4096 .. 16383 one to one, half pixels down to -45056 and up to 65534
def line_code(value):
    value = np.asarray(value, dtype=np.int64)
    low = np.clip(rnde(value + 45056, 1), 0, 20480)
    high = np.clip(rnde(value + 65536, 1), 40960, 65535)
    return np.where(value < -4096, low, np.where(value < 16384, value + 24576, high))


def line_value(code):
    code = np.asarray(code, dtype=np.int64)
    return np.where(code < 20480, 2 * code - 45056, np.where(code < 40960, code - 24576, 2 * code - 65536))


# window

def window_weights(window):
    window = np.asarray(window, dtype=np.int64)
    return rnd(window[..., :, None] * window[..., None, :], 16)


def offset_code(value):
    return min(4, (int(value) + 512) >> 10)


def offset_codes(pixels, columns=None, bands=None):
    """k of each tile in stream order: tile (0, 0) from its own first pixel, another tile of column 0 from
    the mean of the last tile of column 0 before it, any other tile from the mean of the tile before it;
    without tile positions every tile counts as tile (0, 0)"""
    pixels = np.asarray(pixels, dtype=np.int64)
    count = pixels.shape[0]
    columns = np.zeros(count, dtype=np.int64) if columns is None else np.asarray(columns)
    bands = np.zeros(count, dtype=np.int64) if bands is None else np.asarray(bands)
    codes = np.empty(count, dtype=np.int64)
    previous = column_zero = 2
    for index in range(count):
        if columns[index] == 0 and bands[index] == 0:
            codes[index] = offset_code(pixels[index, 0, 0])
        elif columns[index] == 0:
            codes[index] = column_zero
        else:
            codes[index] = previous
        previous = offset_code(int(pixels[index].sum()) >> 8)
        if columns[index] == 0:
            column_zero = previous
    return codes


def window_samples(pixels, weights, codes):
    offsets = 1024 * np.asarray(codes, dtype=np.int64)[:, None, None]
    return rnd((np.asarray(pixels, dtype=np.int64) - offsets) * weights, 10)


def window_spectrum(window):
    window = np.asarray(window, dtype=np.int64)
    index = (np.arange(16)[:, None] * np.arange(16)[None, :]) % 16
    kernel_re = TWIDDLE[index, 0]
    kernel_im = TWIDDLE[index, 1]
    spectrum_re = rnd(guard(window @ kernel_re.T, "window spectrum"), 19)
    spectrum_im = rnd(guard(window @ kernel_im.T, "window spectrum"), 19)
    return np.stack([spectrum_re, spectrum_im], axis=-1)


# transform engine

def twiddle(value_re, value_im, factor_re, factor_im):
    return (rnd(value_re * factor_re - value_im * factor_im, 14),
            rnd(value_re * factor_im + value_im * factor_re, 14))


def fft16(in_re, in_im, shift, inverse, counter=None, name="engine", share=False, result=False):
    in_re = np.asarray(in_re, dtype=np.int64)
    in_im = np.asarray(in_im, dtype=np.int64)
    check_range(in_re, 19, f"{name} input")
    check_range(in_im, 19, f"{name} input")
    data_re = in_re.copy()
    data_im = in_im.copy()
    spans = (1, 2, 4, 8) if inverse else (8, 4, 2, 1)
    for span in spans:
        tops = np.array([group + j for group in range(0, 16, 2 * span) for j in range(span)])
        bottoms = tops + span
        factor = TWIDDLE[(tops % span) * (8 // span)]
        factor_re = factor[:, 0]
        factor_im = -factor[:, 1] if inverse else factor[:, 1]
        p_re = data_re[..., tops]
        p_im = data_im[..., tops]
        q_re = data_re[..., bottoms]
        q_im = data_im[..., bottoms]
        if inverse:
            t_re, t_im = twiddle(q_re, q_im, factor_re, factor_im)
            data_re[..., tops] = p_re + t_re
            data_im[..., tops] = p_im + t_im
            data_re[..., bottoms] = p_re - t_re
            data_im[..., bottoms] = p_im - t_im
        else:
            data_re[..., tops] = p_re + q_re
            data_im[..., tops] = p_im + q_im
            check_range(p_re - q_re, 24, f"{name} difference span {span}")
            check_range(p_im - q_im, 24, f"{name} difference span {span}")
            d_re, d_im = twiddle(p_re - q_re, p_im - q_im, factor_re, factor_im)
            data_re[..., bottoms] = d_re
            data_im[..., bottoms] = d_im
        check_range(data_re, 24, f"{name} stage span {span}")
        check_range(data_im, 24, f"{name} stage span {span}")
    if result:
        return data_re, data_im
    shift = np.asarray(shift, dtype=np.int64)[..., None]
    if share:
        # the shares, 18 bits, rounded half to even
        if counter is None:
            return sat18(rnde(data_re, shift)), sat18(rnde(data_im, shift))
        return counter.saturate(rnde(data_re, shift), 18, name), counter.saturate(rnde(data_im, shift), 18, name)
    out_re = rnd(data_re, shift)
    out_im = rnd(data_im, shift)
    if counter is None:
        return sat16(out_re), sat16(out_im)
    return counter.sat16(out_re, name), counter.sat16(out_im, name)


# rounding constant of the forward row output in quarters of a step, per bin kc and part
ROW_ROUNDING_RE = np.array([2] + [3] * 7 + [2] + [1] * 7, dtype=np.int64)
ROW_ROUNDING_IM = np.array([2] + [3] * 7 + [2] + [3] * 7, dtype=np.int64)


def row_outputs(result_re, result_im):
    """forward row output per sample (..., 16) in engine order: exponent e (0 to 3) and 15-bit
    mantissas at step 2^(e - 2)"""
    kc = BITREV[np.arange(16)]
    exponent = np.full(result_re.shape, 3, dtype=np.int64)
    for e in range(3, -1, -1):
        low = -(1 << (18 + e))
        high = (1 << (18 + e)) - (1 << (4 + e))
        fits = (result_re >= low) & (result_re < high) & (result_im >= low) & (result_im < high)
        exponent = np.where(fits, e, exponent)
    shift = exponent + 4
    quarter = np.left_shift(np.int64(1), shift - 2)
    constant_re = ROW_ROUNDING_RE[kc] * quarter
    constant_im = ROW_ROUNDING_IM[kc] * quarter - (kc >= 9)
    mantissa_re = (result_re + constant_re) >> shift
    mantissa_im = (result_im + constant_im) >> shift
    check_range(mantissa_re, 15, "forward row mantissa")
    check_range(mantissa_im, 15, "forward row mantissa")
    return exponent, mantissa_re, mantissa_im


def column_l1(column_re, column_im):
    # column_* is (..., row, position) at step 1/8; frame j gathers position j of every row
    l1 = (np.abs(column_re) + np.abs(column_im)).sum(axis=-2)
    check_range(l1, 24, "column L1", signed=False)
    return l1


def filter_exponents(l1, spectrum, codes):
    """f of each frame from its column L1 and the largest offset bin in it"""
    frame_spectrum = spectrum[..., BITREV, :]
    codes = np.asarray(codes, dtype=np.int64)[:, None]
    offset_bound = 8 * codes * (np.abs(frame_spectrum[..., 0]) + np.abs(frame_spectrum[..., 1]))
    total = ((l1 + 3) >> 2) + offset_bound
    bound = 4 * total + (total >> 6)
    exponent = np.full(bound.shape, 7, dtype=np.int64)
    for f in range(7, -1, -1):
        exponent = np.where(bound < (1 << (17 + f)), f, exponent)
    return exponent


# inverse column rounding constant in quarters of a step, per frame j (kc = bitrev(j)); frames 0 and 1
# (kc 0 and 8) leave whole
FRAME_WHOLE = BITREV[np.arange(16)] % 8 == 0
FRAME_UPPER = BITREV[np.arange(16)] > 8


def inverse_column_outputs(result_re, result_im, shift, counter=None):
    """result (..., frame, 16) of the inverse column engine and os (..., frame): the 16-bit pair of
    each sample of frames with kc other than 0 and 8, and the whole value a << (7 - os) of the others"""
    shift = np.asarray(shift, dtype=np.int64)[..., None]
    upper = FRAME_UPPER[None, :, None]
    quarters_re = np.where(upper, 1, 3)
    sticky = (result_im & ((np.int64(1) << np.maximum(shift - 2, 0)) - 1)) != 0
    quarters_im = np.where(upper, 2 + sticky, 3)
    out_re = (4 * result_re + quarters_re * (np.int64(1) << shift)) >> (shift + 2)
    out_im = (4 * result_im + quarters_im * (np.int64(1) << shift)) >> (shift + 2)
    if counter is None:
        out_re, out_im = sat16(out_re), sat16(out_im)
    else:
        out_re, out_im = counter.sat16(out_re, "inverse column"), counter.sat16(out_im, "inverse column")
    whole = result_re << (7 - shift)
    check_range(whole, 32, "inverse column whole value")
    return out_re, out_im, whole


def inverse_row_inputs(z_re, z_im, whole, column_exponent, counter=None):
    """inverse row input (..., frame, row) at the tile's step 2^(C - 3)"""
    tile_exponent = column_exponent.max(axis=-1)
    align = (column_exponent - tile_exponent[..., None] + 4)[..., None]
    row_re = np.where(align >= 1, z_re << np.maximum(align - 1, 0), rnde(z_re, 1))
    row_im = np.where(align >= 1, z_im << np.maximum(align - 1, 0), rnde(z_im, 1))
    whole_re = rnde(whole, 8 - align)
    if counter is None:
        whole_re = np.clip(whole_re, -(1 << 18), (1 << 18) - 1)
    else:
        whole_re = counter.saturate(whole_re, 19, "inverse row input")
    frames = FRAME_WHOLE[None, :, None]
    row_re = np.where(frames, whole_re, row_re)
    row_im = np.where(frames, 0, row_im)
    return row_re, row_im, tile_exponent


def inverse_column_shifts(y_re, y_im, filter_exponent):
    """os of each inverse column block from the L1 of its 16 inputs, and the frame's column exponent"""
    l1 = (np.abs(y_re) + np.abs(y_im)).sum(axis=-1)
    low = np.maximum(0, 5 - filter_exponent)
    high = np.minimum(7, 9 - filter_exponent)
    shift = high.copy()
    for candidate in range(7, -1, -1):
        shift = np.where((candidate >= low) & (candidate <= high) & (l1 < (1 << (15 + candidate))), candidate, shift)
    return shift, shift + filter_exponent - 6, l1


# filter

def offset_spectrum(spectrum, codes):
    w_r = spectrum[..., BIN_KR, :]
    w_c = spectrum[..., BIN_KC, :]
    codes = np.asarray(codes, dtype=np.int64)[:, None]
    ow_re = codes * rnd(w_r[..., 0] * w_c[..., 0] - w_r[..., 1] * w_c[..., 1], 11)
    ow_im = codes * rnd(w_r[..., 0] * w_c[..., 1] + w_r[..., 1] * w_c[..., 0], 11)
    return ow_re, ow_im


def leading_one(value):
    value = np.asarray(value, dtype=np.int64)
    position = np.frexp(value.astype(np.float64))[1].astype(np.int64) - 1
    # frexp is exact below 2^53; confirm anyway
    if np.any((value >> position) != 1):
        raise ArithmeticRangeError("leading one position")
    return position


def filter_bins(x_re, x_im, out_exponent, spectrum, otf, gamma_code, bypass, codes, counter, trace=None,
                output_bits=FILTER_OUTPUT_BITS):
    # all arrays per tile and bin in bin order: x (N, 256), exponents (N, 256), otf (N, 256, 2)
    gamma_code = np.asarray(gamma_code, dtype=np.int64)[:, None]
    ow_re, ow_im = offset_spectrum(spectrum, codes)

    a_re = x_re + ow_re
    a_im = x_im + ow_im
    check_range(a_re, 22, "A")
    check_range(a_im, 22, "A")

    h_re = otf[..., 0].astype(np.int64)
    h_im = otf[..., 1].astype(np.int64)
    laplacian = LAPLACIAN[BIN_KR] + LAPLACIAN[BIN_KC]
    square = rnd(laplacian * laplacian, 8)
    check_range(square, 31, "q", signed=False)
    denominator = h_re * h_re + h_im * h_im + guard((gamma_code * square) >> 12, "D")
    denominator = np.maximum(denominator, 1 << 10)
    position = leading_one(denominator)
    check_range(position, 6, "p", signed=False)
    mantissa = (denominator << 15) >> position
    seed = SEED[(mantissa >> 9) & 63]
    newton = np.minimum(65535, rnd(guard(seed * ((np.int64(1) << 32) - mantissa * seed), "Newton"), 31))
    # gain exponent: a small H keeps up to 8 more bits of its gain, and no product shift passes 21
    magnitude = np.abs(h_re) | np.abs(h_im)
    gain_exponent = np.minimum(np.clip(14 - np.frexp(magnitude.astype(np.float64))[1], 0, 8), 34 - position)
    gain_re = rnd(h_re * newton, 14 - gain_exponent)
    gain_im = rnd(-h_im * newton, 14 - gain_exponent)
    check_range(gain_re, 18, "Gm")
    check_range(gain_im, 18, "Gm")

    product_shift = position - 13 + gain_exponent
    check_range(product_shift - 1, 5, "product shift", signed=False)
    filtered_re = rnd(guard(a_re * gain_re - a_im * gain_im, "Yh"), product_shift)
    filtered_im = rnd(guard(a_re * gain_im + a_im * gain_re, "Yh"), product_shift)
    bypass = np.asarray(bypass, dtype=bool)[:, None]
    filtered_re = np.where(bypass, 2 * a_re, filtered_re)
    filtered_im = np.where(bypass, 2 * a_im, filtered_im)

    y_re = counter.saturate(rnde(filtered_re, out_exponent), output_bits, "filter")
    y_im = counter.saturate(rnde(filtered_im, out_exponent), output_bits, "filter")
    if trace is not None:
        trace.update(ow_re=ow_re, ow_im=ow_im, a_re=a_re, a_im=a_im, d=denominator, p=position, e=gain_exponent,
                     m=mantissa, r0=seed, r1=newton, gm_re=gain_re, gm_im=gain_im,
                     yh_re=filtered_re, yh_im=filtered_im, y_re=y_re, y_im=y_im)
    return y_re, y_im


# whole tile path

def process_tiles(pixels, windows, otf, gamma_code, bypass, counter=None, trace=None,
                  filter_output_bits=FILTER_OUTPUT_BITS, codes=None):
    """pixels (N, 16, 16), windows (N, 16), otf (N, 256, 2) in bin order, gamma_code (N,), bypass (N,),
    codes (N,) the offset codes, by default those of a stream that starts after reset"""
    if counter is None:
        counter = SaturationCounter()
    pixels = np.asarray(pixels, dtype=np.int64)
    windows = np.asarray(windows, dtype=np.int64)
    count = pixels.shape[0]
    codes = offset_codes(pixels) if codes is None else np.asarray(codes, dtype=np.int64)
    check_range(codes, 3, "offset code", signed=False)
    if np.any(codes > 4):
        raise ArithmeticRangeError("offset code above 4")

    samples = window_samples(pixels, window_weights(windows), codes)
    check_range(samples, 19, "windowed sample")

    result_re, result_im = fft16(samples, np.zeros_like(samples), None, False, name="forward row", result=True)
    row_exponent, row_re, row_im = row_outputs(result_re, result_im)

    # column input at a step of 1/8
    column_in_re = np.swapaxes(row_re << (row_exponent + 1), 1, 2)
    column_in_im = np.swapaxes(row_im << (row_exponent + 1), 1, 2)
    l1 = column_l1(np.swapaxes(column_in_re, 1, 2), np.swapaxes(column_in_im, 1, 2))
    column_re, column_im = fft16(column_in_re, column_in_im, None, False, name="forward column", result=True)
    x_re = rnd(column_re, 2)
    x_im = rnd(column_im, 2)
    check_range(x_re, 21, "forward column output")
    check_range(x_im, 21, "forward column output")

    spectrum = window_spectrum(windows)
    check_range(spectrum, 16, "window spectrum W")
    out_exponent = filter_exponents(l1, spectrum, codes)
    y_re, y_im = filter_bins(x_re.reshape(count, 256), x_im.reshape(count, 256),
                             out_exponent[:, BIN_FRAME], spectrum, otf, gamma_code, bypass, codes, counter, trace,
                             filter_output_bits)

    y_re = y_re.reshape(count, 16, 16)
    y_im = y_im.reshape(count, 16, 16)
    column_shift, column_exponent, l1y = inverse_column_shifts(y_re, y_im, out_exponent)
    column_re, column_im = fft16(y_re, y_im, None, True, name="inverse column", result=True)
    z_re, z_im, whole = inverse_column_outputs(column_re, column_im, column_shift, counter)

    # frames aligned to the tile's largest column exponent
    row_in_re, row_in_im, tile_exponent = inverse_row_inputs(z_re, z_im, whole, column_exponent, counter)
    row_in_re = np.swapaxes(row_in_re, 1, 2)
    row_in_im = np.swapaxes(row_in_im, 1, 2)
    row_shift = np.repeat((5 - tile_exponent)[:, None], 16, axis=1)
    out_re, out_im = fft16(row_in_re, row_in_im, row_shift, True, counter, "inverse row", share=True)

    if trace is not None:
        trace.update(codes=codes, samples=samples, row_exponent=row_exponent, row_re=row_re, row_im=row_im, l1=l1,
                     x_re=x_re, x_im=x_im, spectrum=spectrum, out_exponent=out_exponent, l1y=l1y,
                     column_shift=column_shift, column_exponent=column_exponent, tile_exponent=tile_exponent,
                     z_re=z_re, z_im=z_im, whole=whole,
                     row_in_re=row_in_re, row_in_im=row_in_im, out_re=out_re, out_im=out_im)
    return out_re


# overlap-add and output

def output_pixels(sums):
    return np.clip((np.asarray(sums, dtype=np.int64) + 2) >> 2, 0, 4095)


class OverlapAdd:
    COLUMNS = 512

    def __init__(self, counter=None):
        # contents after reset are unknown: track which words were written since
        self.line = np.zeros((8, self.COLUMNS), dtype=np.int64)
        self.line_known = np.zeros((8, self.COLUMNS), dtype=bool)
        self.quarter = np.zeros((8, 8), dtype=np.int64)
        self.quarter_known = np.zeros((8, 8), dtype=bool)
        self.high = np.zeros((8, 8), dtype=np.int64)
        self.high_known = np.zeros((8, 8), dtype=bool)
        self.counter = counter if counter is not None else SaturationCounter()

    def code(self, value):
        # sums beyond the code's ends are counted as line store saturations
        outside = (value < -45056) | (value > 65534)
        self.counter.counts["line store"] = self.counter.counts.get("line store", 0) + int(np.count_nonzero(outside))
        return line_code(value)

    def add(self, share, tx, first_band):
        """share (16, 16) at step 1/4; returns the finished block of sums (8, 8) or None"""
        share = np.asarray(share, dtype=np.int64)
        columns = 8 * tx - 8 + np.arange(8)
        inside = (columns >= 0) & (columns < self.COLUMNS)
        right_columns = columns + 8
        right_inside = (right_columns >= 0) & (right_columns < self.COLUMNS)

        # rows 0 to 7: the left half finishes group tx - 1 from its three-share sum, low 16 bits in the
        # line store and high 3 bits beside the lower right quarter; the right half adds the third share
        # of group tx
        block = None
        if tx >= 1 and not first_band:
            if not (self.line_known[:, columns].all() and self.high_known.all()):
                raise ArithmeticRangeError(f"block of tile column {tx} reads store words not written since reset")
            third = (self.high << 16) | self.line[:, columns]
            block = third + share[0:8, 0:8]
        if not first_band:
            target = right_columns[right_inside]
            third = line_value(self.line[:, target]) + share[0:8, 8:16][:, right_inside]
            check_range(third, 19, "three-share sum")
            self.line[:, target] = third & 0xffff
            self.high = np.zeros((8, 8), dtype=np.int64)
            self.high[:, right_inside] = third >> 16
            self.high_known = np.zeros((8, 8), dtype=bool)
            self.high_known[:, right_inside] = self.line_known[:, target]

        # rows 8 to 15: the left half adds the lower right quarter of tile tx - 1 and writes the code of
        # the sum for the next band; the right half keeps its quarter for the next tile
        if tx >= 1:
            if not self.quarter_known[:, inside].all():
                raise ArithmeticRangeError(f"tile column {tx} reads quarter store words not written since reset")
            target = columns[inside]
            self.line[:, target] = self.code(self.quarter[:, inside] + share[8:16, 0:8][:, inside])
            self.line_known[:, target] = True
        self.quarter = share[8:16, 8:16].copy()
        self.quarter_known = np.ones((8, 8), dtype=bool)
        return block


# legal ranges

def exact_laplacian_squared():
    a = 2 - 2 * np.cos(2 * np.pi * np.arange(16) / 16)
    return (a[:, None] + a[None, :]) ** 2


def filter_gain(otf, gamma_code):
    """largest gain |H| / (|H|^2 + gamma |P|^2) over the bins of one OTF (bin order) for one g"""
    h = (otf[:, 0] + 1j * otf[:, 1]) / OTF_ONE
    p2 = exact_laplacian_squared()[BIN_KR, BIN_KC]
    magnitude = np.abs(h)
    denominator = magnitude ** 2 + gamma_code / 65536 * p2
    with np.errstate(divide="ignore", invalid="ignore"):
        gain = np.where(magnitude > 0, magnitude / denominator, 0.0)
    return float(gain.max())


def check_otf(otf, zone=None):
    otf = np.asarray(otf, dtype=np.int64)
    label = "" if zone is None else f"zone {zone}: "
    power = otf[:, 0] ** 2 + otf[:, 1] ** 2
    if np.any(power > OTF_ONE * OTF_ONE):
        bins = np.nonzero(power > OTF_ONE * OTF_ONE)[0]
        raise IllegalConfiguration(f"{label}|H| above 1 at bins {bins[:8].tolist()}")
    if otf[0, 0] != OTF_ONE or otf[0, 1] != 0:
        raise IllegalConfiguration(f"{label}H at bin (0, 0) is {otf[0].tolist()}, not (16384, 0)")


def check_filter(otf, gamma_code, zone=None):
    label = "" if zone is None else f"zone {zone}: "
    check_otf(otf, zone)
    if not GAMMA_MIN <= gamma_code <= 65535:
        raise IllegalConfiguration(f"{label}g = {gamma_code} outside {GAMMA_MIN} .. 65535")
    gain = filter_gain(otf, gamma_code)
    if gain > GAIN_LIMIT:
        raise IllegalConfiguration(f"{label}gain {gain:.4f} above {GAIN_LIMIT} with g = {gamma_code}")
    return gain


def check_configuration(otfs, noise_table):
    """every zone against every noise entry; otfs maps zone to a (256, 2) array"""
    largest = 0.0
    for zone, otf in otfs.items():
        for gamma_code in noise_table:
            largest = max(largest, check_filter(otf, int(gamma_code), zone))
    return largest


def check_window(window):
    window = np.asarray(window, dtype=np.int64)
    if np.any(window < 0) or np.any(window > 65535):
        raise IllegalConfiguration("window coefficient outside 16 bits")
    try:
        check_range(window_spectrum(window), 16, "window spectrum W")
    except ArithmeticRangeError as error:
        raise IllegalConfiguration(str(error)) from error
