import numpy as np

import decon_bitexact as bitexact
from decon_float import otf_grid

ZONES = 12


def signed_frequency(count=16):
    index = np.arange(count)
    return np.where(index < count // 2, index, index - count) / count


def to_bin_order(grid):
    """complex (kr, kc) grid to Q1.14 pairs in bin order; bin (0, 0) is set to exactly one"""
    values = grid[bitexact.BIN_KR, bitexact.BIN_KC]
    otf = np.stack([np.floor(values.real * 16384 + 0.5), np.floor(values.imag * 16384 + 0.5)], axis=-1)
    otf = otf.astype(np.int64)
    otf[0] = (16384, 0)
    return otf


def gaussian_otf(width, phase_row, phase_column, coma):
    """Gaussian OTF of the given width in pixels with a small odd phase, so the PSF stays real"""
    fr = signed_frequency()[:, None]
    fc = signed_frequency()[None, :]
    magnitude = np.exp(-2 * np.pi ** 2 * width ** 2 * (fr ** 2 + fc ** 2))
    angle_r = 2 * np.pi * fr
    angle_c = 2 * np.pi * fc
    phase = phase_row * np.sin(angle_r) + phase_column * np.sin(angle_c) + coma * np.sin(angle_c) * np.cos(angle_r)
    # the Nyquist row and column have to stay real
    phase = np.where((np.abs(fr) == 0.5) | (np.abs(fc) == 0.5), 0.0, phase)
    otf = to_bin_order(magnitude * np.exp(1j * phase))
    bitexact.check_otf(otf)
    return otf


def pillbox_otf(radius, supersample=8):
    """OTF of a defocused lens: a uniform disk of the given radius in pixels on the tile's torus"""
    size = 16 * supersample
    y, x = np.mgrid[0:size, 0:size] / supersample
    y = np.where(y >= 8, y - 16, y)
    x = np.where(x >= 8, x - 16, x)
    disk = (x ** 2 + y ** 2 <= radius ** 2).astype(np.float64).reshape(16, supersample, 16, supersample)
    disk = disk.mean(axis=(1, 3))
    otf = to_bin_order(np.fft.fft2(disk / disk.sum()))
    bitexact.check_otf(otf)
    return otf


def lens(zones=ZONES):
    """zone z sits at field position z; blur widens from 0.8 pixels at the centre to 1.4 at the edges"""
    otfs = {}
    for zone in range(zones):
        field = (zone - (zones - 1) / 2) / ((zones - 1) / 2)
        width = 0.8 + 0.6 * abs(field)
        otfs[zone] = gaussian_otf(width, 0.06 * field, 0.15 * field, 0.1 * field * abs(field))
    return otfs


def noise_table(otfs, slope=0.25, target=4.0):
    """g rises with the mean level; entry 0 takes the least g whose largest gain is within target"""
    def largest(code):
        return max(bitexact.filter_gain(otf, code) for otf in otfs.values())

    low, high = bitexact.GAMMA_MIN, 65535
    if largest(low) <= target:
        base = low
    else:
        while high - low > 1:
            middle = (low + high) // 2
            if largest(middle) <= target:
                high = middle
            else:
                low = middle
        base = high
    table = np.array([min(65535, int(np.ceil(base * (1 + slope * i)))) for i in range(16)], dtype=np.int64)
    bitexact.check_configuration(otfs, table)
    return table


def least_gamma(otf, target=4.0):
    """least g whose largest gain through the OTF is within target"""
    low, high = bitexact.GAMMA_MIN, 65535
    if bitexact.filter_gain(otf, low) <= target:
        return low
    while high - low > 1:
        middle = (low + high) // 2
        if bitexact.filter_gain(otf, middle) <= target:
            high = middle
        else:
            low = middle
    return high


def point_spread(otf):
    psf = np.fft.ifft2(otf_grid(otf))
    if np.abs(psf.imag).max() > 1e-3:
        raise ValueError("OTF is not Hermitian, its PSF is not real")
    return np.fft.fftshift(psf.real)


def convolve(image, kernel):
    rows, columns = image.shape
    pad = kernel.shape[0]
    padded = np.pad(image, pad, mode="edge")
    shape = (padded.shape[0] + kernel.shape[0], padded.shape[1] + kernel.shape[1])
    result = np.fft.irfft2(np.fft.rfft2(padded, shape) * np.fft.rfft2(kernel, shape), shape)
    centre = kernel.shape[0] // 2
    return result[pad + centre:pad + centre + rows, pad + centre:pad + centre + columns]


def sharp_scene(rows, columns, rng, supersample=4):
    """rows and columns include the border that the DMA supplies"""
    size_r, size_c = rows * supersample, columns * supersample
    y, x = np.mgrid[0:size_r, 0:size_c] / supersample

    # shading and vignetting
    image = 1400 + 900 * np.sin(2 * np.pi * x / (columns * 1.3) + 0.4) + 9 * (y - rows / 2)
    image -= 500 * ((x - columns / 2) / columns) ** 2

    # dark regions
    dark = ((x > columns * 0.62) & (x < columns * 0.78)) | (x > columns * 0.93)
    image = np.where(dark, 90 + 60 * np.sin(x / 3.1) * np.cos(y / 2.3) + 40 * (y > rows / 2), image)

    # rectangles
    for _ in range(max(4, columns // 24)):
        x0 = rng.uniform(0, columns)
        y0 = rng.uniform(-rows / 2, rows)
        width = rng.uniform(3, 30)
        height = rng.uniform(3, 2 * rows)
        level = rng.uniform(200, 3900)
        inside = (x >= x0) & (x < x0 + width) & (y >= y0) & (y < y0 + height)
        image = np.where(inside, level, image)

    # edges at an angle
    for _ in range(max(2, columns // 64)):
        x0 = rng.uniform(0, columns)
        slope = rng.uniform(-1.5, 1.5)
        step = rng.uniform(-900, 900)
        span = rng.uniform(20, 80)
        offset = x - x0 - slope * (y - rows / 2)
        image = image + step * ((offset > 0) & (offset < span))

    # thin strokes
    for _ in range(max(6, columns // 10)):
        x0 = rng.uniform(0, columns)
        y0 = rng.uniform(0, rows)
        angle = rng.uniform(0, np.pi)
        length = rng.uniform(4, 14)
        width = rng.choice([0.7, 1.0, 1.5, 2.0])
        level = rng.uniform(-1500, 1500)
        along = (x - x0) * np.cos(angle) + (y - y0) * np.sin(angle)
        across = -(x - x0) * np.sin(angle) + (y - y0) * np.cos(angle)
        stroke = (np.abs(across) < width / 2) & (along >= 0) & (along < length)
        image = image + level * stroke

    # texture patch
    texture_x = rng.uniform(0.1, 0.4) * columns
    texture = (x > texture_x) & (x < texture_x + columns * 0.12)
    pattern = 300 * np.sign(np.sin(2.1 * x + 0.7 * y) * np.sin(1.3 * y - 0.4 * x))
    image = image + texture * pattern

    image = image.reshape(rows, supersample, columns, supersample).mean(axis=(1, 3))
    return np.clip(image, 30, 4000)


def stripe(width, height, zone_of_column, otfs, seed):
    """stripe with its border, (height + 16, width + 16); row and column 8 are stripe pixel (0, 0)"""
    rng = np.random.default_rng(seed)
    rows, columns = height + 16, width + 16
    sharp = sharp_scene(rows, columns, rng)
    tile_column = np.clip(np.arange(columns) // 8, 0, len(zone_of_column) - 1)
    zones = np.asarray(zone_of_column)[tile_column]
    blurred = np.empty_like(sharp)
    cache = {}
    for zone in np.unique(zones):
        otf = otfs.get(int(zone), otfs[min(otfs)])
        if int(zone) not in cache:
            cache[int(zone)] = convolve(sharp, point_spread(otf))
        blurred[:, zones == zone] = cache[int(zone)][:, zones == zone]
    noise = rng.normal(0, 1, blurred.shape) * np.sqrt(9 + np.maximum(blurred, 0) / 64)
    return np.clip(np.floor(blurred + noise + 0.5), 0, 4095).astype(np.int64)


def light_sources(width, height, otf, level=20000, background=150, seed=1):
    """dark field with a point source at every row 3 and column 5 mod 8, saturating a 12-bit sensor"""
    rng = np.random.default_rng(seed)
    rows, columns = height + 16, width + 16
    row, column = np.mgrid[0:rows, 0:columns]
    sharp = np.where((row % 8 == 3) & (column % 8 == 5), float(level), float(background))
    blurred = convolve(sharp, point_spread(otf))
    noise = rng.normal(0, 3, blurred.shape)
    return np.clip(np.floor(blurred + noise + 0.5), 0, 4095).astype(np.int64)


def tiles_of(image, width, height):
    """tile packets' pixels in stream order: band by band, tx from 0"""
    tiles = []
    for ty in range(height // 8 + 1):
        for tx in range(width // 8 + 1):
            tiles.append((tx, ty, image[8 * ty:8 * ty + 16, 8 * tx:8 * tx + 16]))
    return tiles


def smooth_window():
    """partition of unity built on a smoothstep, an alternative to the sine-squared default"""
    t = (np.arange(8) + 0.5) / 8
    rise = 3 * t ** 2 - 2 * t ** 3
    half = np.floor(65536 * rise + 0.5).astype(np.int64)
    window = np.concatenate([half, 65536 - half])
    return np.minimum(window, 65535)


def bright_strokes(width, height, otf, seed):
    """dark field with bright lines, where the darkest noise entry's gain acts on strong edges"""
    rng = np.random.default_rng(seed)
    rows, columns = height + 16, width + 16
    sharp = np.full((rows, columns), 25.0)
    for _ in range(columns // 4):
        level = rng.uniform(1500, 4000)
        thickness = int(rng.choice([1, 1, 2, 3]))
        if rng.random() < 0.5:
            column = rng.integers(0, columns)
            sharp[:, column:column + thickness] = level
        else:
            row = rng.integers(0, rows)
            column = rng.integers(0, columns)
            sharp[row:row + thickness, column:column + rng.integers(4, 20)] = level
    blurred = convolve(sharp, point_spread(otf))
    noise = rng.normal(0, 3, blurred.shape)
    return np.clip(np.floor(blurred + noise + 0.5), 0, 4095).astype(np.int64)


def through_lens(sharp, otf, rng, noise=3.0):
    """sharp scene through the lens's PSF with Gaussian noise, rounded and clipped to 12 bits"""
    blurred = convolve(sharp, point_spread(otf))
    blurred = blurred + rng.normal(0, noise, blurred.shape)
    return np.clip(np.floor(blurred + 0.5), 0, 4095).astype(np.int64)


def lifted_scene(width, height, otf, lift, seed):
    """natural stripe with its border, lifted by lift before the lens"""
    rng = np.random.default_rng(seed)
    sharp = sharp_scene(height + 16, width + 16, rng) + lift
    return through_lens(sharp, otf, rng)


def bar_target(width, height, otf, period, dark, bright, seed):
    """vertical bars of the given period between two levels"""
    rng = np.random.default_rng(seed)
    column = np.arange(width + 16)
    row = np.where((column // (period // 2)) % 2 == 0, dark, bright).astype(np.float64)
    return through_lens(np.repeat(row[None], height + 16, axis=0), otf, rng)


def checkerboard_target(width, height, otf, size, dark, bright, seed):
    rng = np.random.default_rng(seed)
    row, column = np.mgrid[0:height + 16, 0:width + 16]
    sharp = np.where((row // size + column // size) % 2 == 0, dark, bright).astype(np.float64)
    return through_lens(sharp, otf, rng)


def backlit_parts(width, height, otf, dark, bright, seed, parts=12):
    """dark rectangles of 3 to 30 pixels on a bright backlight"""
    rng = np.random.default_rng(seed)
    row, column = np.mgrid[0:height + 16, 0:width + 16]
    sharp = np.full(row.shape, float(bright))
    for _ in range(parts):
        x0, y0 = rng.uniform(0, width + 16), rng.uniform(0, height + 16)
        part_width, part_height = rng.uniform(3, 30), rng.uniform(3, 30)
        inside = (column >= x0) & (column < x0 + part_width) & (row >= y0) & (row < y0 + part_height)
        sharp[inside] = dark
    return through_lens(sharp, otf, rng)
