import numpy as np

from decon_bitexact import BIN_KC, BIN_KR, OTF_ONE, exact_laplacian_squared


def otf_grid(otf):
    """bin-order Q1.14 OTF (256, 2) to a complex (kr, kc) grid"""
    grid = np.zeros((16, 16), dtype=np.complex128)
    grid[BIN_KR, BIN_KC] = (otf[:, 0] + 1j * otf[:, 1]) / OTF_ONE
    return grid


def process_tiles(pixels, windows, otf, gamma_code, bypass):
    """tile shares in pixel units, same arguments as the bit-exact path"""
    pixels = np.asarray(pixels, dtype=np.float64)
    weight = np.asarray(windows, dtype=np.float64) / 65536
    weight2 = weight[:, :, None] * weight[:, None, :]
    windowed = pixels * weight2
    spectrum = np.fft.fft2(windowed)
    p2 = exact_laplacian_squared()
    shares = np.empty_like(pixels)
    for index in range(pixels.shape[0]):
        if bypass[index]:
            filtered = spectrum[index]
        else:
            h = otf_grid(otf[index])
            gamma = gamma_code[index] / 65536
            filtered = spectrum[index] * np.conj(h) / (np.abs(h) ** 2 + gamma * p2)
        shares[index] = np.fft.ifft2(filtered).real
    return shares


def round_pixels(values):
    return np.clip(np.floor(np.asarray(values) + 0.5), 0, 4095).astype(np.int64)


class OverlapAdd:
    """sums the four shares of each block from the latest tiles at those positions"""

    def __init__(self):
        self.shares = {}

    def add(self, share, tx, ty):
        self.shares[(tx, ty)] = share
        if tx < 1 or ty < 1:
            return None
        needed = [(tx, ty), (tx - 1, ty), (tx, ty - 1), (tx - 1, ty - 1)]
        if any(key not in self.shares for key in needed):
            return None
        total = (self.shares[(tx, ty)][0:8, 0:8] + self.shares[(tx - 1, ty)][0:8, 8:16]
                 + self.shares[(tx, ty - 1)][8:16, 0:8] + self.shares[(tx - 1, ty - 1)][8:16, 8:16])
        return total
