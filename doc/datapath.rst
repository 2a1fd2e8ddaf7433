Datapath arithmetic
===================

Every operation on the path from pixel to pixel is integer arithmetic and is defined here bit
for bit. The RTL and the bit-exact model follow this chapter; the floating-point model computes
the same function with exact real arithmetic.

Notation
--------

All values are two's complement integers unless marked unsigned. ``x >> n`` is an arithmetic
shift right (floor division by 2^n). Rounding is round half up:

``rnd(v, n) = (v + 2^(n-1)) >> n`` for n > 0, and ``rnd(v, 0) = v``.

``rnde(v, n)`` rounds half to even: it equals ``rnd(v, n)`` except that a value exactly halfway
between two results goes to the even one.

``sat16(v)`` limits v to [-32768, 32767] and ``sat17(v)`` to [-65536, 65535]. A complex value is a pair (re, im) and every operation
on it is done on both parts with the same rule. ``bitrev(i)`` reverses the four bits of i.

Window
------

The window is given by 16 unsigned coefficients ``w[n]`` (value w[n] / 2^16). The two-dimensional
weight and the windowed sample of pixel ``x`` (12-bit unsigned) at row r and column c are:

::

    w2 = rnd(w[r] * w[c], 16)                  (unsigned, 0 .. 65535)
    s  = rnd((x - 2048) * w2, 12)              (16-bit, step 1/16 pixel)

Subtracting 2048 centres the data, so that a row transform of the sine-squared window stays inside
16 bits at a step of 1/2. The offset is put back exactly in the filter (see Offset spectrum) and at
the output.

The window's own spectrum is computed whenever the window is written, with
``T[n] = (round(2^14 cos(2 pi n / 16)), round(-2^14 sin(2 pi n / 16)))``:

::

    W[k] = rnd(sum over c of w[c] * T[(k c) mod 16], 19)      (complex, step 2^-11)

Transform engine
----------------

Each decon_fft16 computes a 16-point transform of one block of 16 samples. Its input sample is
17-bit signed complex, and each block carries an output shift ``os`` (0 to 7).

Inside, every input is multiplied by 4 (two guard bits) and the data is 24 bits wide, which cannot
overflow. Twiddle factors are ``Tw[n] = (round(2^14 cos(2 pi n / 16)), round(-2^14 sin(2 pi n / 16)))``
for the forward direction and their conjugates for the inverse direction. A product with a twiddle
is rounded once per part:

::

    twiddle(v, t) = (rnd(v.re*t.re - v.im*t.im, 14), rnd(v.re*t.im + v.im*t.re, 14))

Forward engine (decimation in frequency, natural order in, bit-reversed order out). With
``a[n] = 4 x[n]`` and stages of span L = 8, 4, 2, 1, for every group start g (a multiple of 2L)
and j = 0 .. L-1:

::

    p = a[g + j]
    q = a[g + j + L]
    a[g + j]     = p + q
    a[g + j + L] = twiddle(p - q, Tw[j * 8 / L])

Inverse engine (decimation in time, bit-reversed order in, natural order out). With
``a[n] = 4 x[n]`` and stages of span L = 1, 2, 4, 8:

::

    p = a[g + j]
    t = twiddle(a[g + j + L], conj(Tw[j * 8 / L]))
    a[g + j]     = p + t
    a[g + j + L] = p - t

Output sample n of the block is ``sat16(rnd(a[n], os))``. With exact arithmetic the forward engine
gives ``out[n] = X[bitrev(n)] * 4 / 2^os`` with X the DFT of the block, and the inverse engine
gives ``out[n] = 4 / 2^os`` times the sum over k of ``Y[k] exp(+j 2 pi k n / 16)`` where the input
is ``x[i] = Y[bitrev(i)]``.

Sample order through the block
------------------------------

A tile is 256 samples. Bin (kr, kc) is frequency kr down the columns and kc along the rows.

.. list-table::
   :header-rows: 1

   * - link
     - order of the 256 samples
     - sample t holds
   * - window to forward row
     - raster
     - pixel (r, c), t = 16 r + c
   * - forward row out
     - row by row, bit-reversed
     - row r, kc = bitrev(t mod 16)
   * - forward column in
     - frame j = t / 16, then r
     - row r = t mod 16, kc = bitrev(j)
   * - filter (bin order)
     - frame j, then bit-reversed kr
     - kr = bitrev(t mod 16), kc = bitrev(j)
   * - inverse column out
     - frame j, then r
     - row r = t mod 16, kc = bitrev(j)
   * - inverse row in
     - row r = t / 16, then frame j
     - row r, kc = bitrev(t mod 16)
   * - inverse row out to ola
     - raster
     - pixel (r, c), t = 16 r + c


The OTF of each zone is stored and loaded in bin order (bin b = t of the filter row).

Scaling
-------

.. list-table::
   :header-rows: 1

   * - pass
     - input step
     - output step
     - os
   * - forward row
     - 1/16
     - 1/2
     - 5
   * - forward column, frame j
     - 1/2
     - 2^(e_j - 1)
     - 2 + e_j
   * - filter output, frame j
     - --
     - 2^e_j
     - --
   * - inverse column, frame j
     - 2^e_j
     - z_j (1 or 1/2)
     - 6 - e_j if z_j = 1, else 5 - e_j
   * - inverse row
     - 1/2 (aligned)
     - 1/8
     - 4


Steps are in pixel units of the unnormalised transform. ``z_j = 1`` for the three frames whose kc
is 0, 1 or 15, where the window's energy lies, and 1/2 for the others. Before the inverse row
engine, a sample with z = 1 is shifted left by one bit into the engine's 17-bit input, so that all
sixteen inputs of a row have the step 1/2.

Column exponent. While the forward row pass writes a tile into the forward transpose, the sum
``L1_j`` of ``|re| + |im|`` of the 16 samples of each frame j is accumulated (21 bits unsigned). The
frame's exponent is the least ``e_j`` in 0 .. 5 with ``L1_j < 2^(15 + e_j)``, or 5. Because the
column transform's output cannot exceed L1_j, the forward column output never saturates for
e_j < 5. The sixteen exponents travel with the tile to the inverse column pass.

Offset spectrum
---------------

The offset removed by the window has the spectrum ``2048 W[kr] W[kc]``. The filter adds it to the
bin before the filter gain and removes it after, so that the result is the filtered spectrum of the
windowed pixels less the windowed offset. In half-pixel units:

::

    OW = rnd(W[kr] * W[kc], 10)          (complex product, then rounded per part)

Filter
------

Inputs for bin b of a tile in zone z with noise index i: the column output X (step 2^(e_j - 1)),
the OTF value ``H`` (Q1.14 complex, from the OTF store), ``g = gamma_table[i]`` (unsigned 16-bit,
gamma = g / 2^16), and the Laplacian term ``s = a[kr] + a[kc]`` with
``a[k] = round(4096 (2 - 2 cos(2 pi k / 16)))``. Then:

::

    A   = (X << e_j) + OW                               half-pixel units, 22 bits
    D   = H.re^2 + H.im^2 + ((g * s^2) >> 12)           units of 2^-28, unsigned
    D   = max(D, 2^14)                                  floor
    p   = position of the leading one of D              (14 .. 34)
    m   = (D << 15) >> p                                truncated to 16 bits, 2^15 .. 2^16-1
    r0  = seed[m[14:9]]                                 unsigned 16-bit
    r1  = min(65535, rnd(r0 * (2^32 - m * r0), 31))     one Newton step
    Gm  = rnd(conj(H) * r1, 14)                         complex, about conj(H) / D, 18 bits
    Yh  = rnd(A * Gm, p - 12)                           complex
    Y   = sat17(rnde(Yh - OW, e_j + 1))                 step 2^e_j, 17 bits

with ``seed[i] = min(65535, round(2^16 / (1 + (i + 0.5) / 64)))`` for i = 0 .. 63.

Y is 17 bits wide, because a legal gain of 4 on a column whose output is near its L1 bound needs
twice the column's range; it enters the inverse column engine's 17-bit input directly. Y alone is
rounded half to even: with round half up, the bias of Y adds up in both inverse engines at tile
pixel (0, 0), and a flat field came out 1 LSB high at some levels.

A tile whose zone is invalid or 12 and above is passed with the filter bypassed, which is the same
arithmetic with ``Yh = A``.

Legal ranges. The window sums to one at 50% overlap (``w[n] + w[n + 8] = 65536``), the magnitude
of H is at most 1 in every bin, H at bin (0, 0) equal to 1 (16384, 0), g from 16 to
65535 (gamma from 2^-12), and a gain ``|H| / (|H|^2 + gamma |P|^2)`` of at most 4 in every bin. The
model rejects a configuration outside these. With a larger gain the arithmetic is still defined and
saturates, and the accuracy target does not apply.

Overlap-add and output
----------------------

The inverse row output y (step 1/8, 16 bits) is the tile's share of each pixel less its windowed
offset. decon_ola adds the four shares of a pixel in 16-bit saturating sums (step 1/8, range -4096
to 4095.875). The output pixel is

::

    out = min(4095, max(0, (sum + 2048 * 8 + 4) >> 3))

Accuracy
--------

The accuracy target is met when at least 99.9% of the output pixels of the workload are within
1 LSB of the floating-point model's pixels, each rounded to the nearest integer and clamped to 0 to
4095. The scaling above was chosen on a rounding-only model of this chapter (the engines' internal
twiddle rounding left out). On two synthetic stripes of 64 x 256 pixels (smooth shading, rectangles
and strokes, a Gaussian blur of one pixel and noise of 3 LSB), with a Gaussian OTF of one pixel and
gamma giving the largest legal gain of 4, 99.98% and 99.99% of pixels were within 1 LSB. A uniform
scale after the column pass gave 87% and one exponent per tile 98.4%.
The figure of record is the bench's
``pixels_within_1lsb_pct`` on the bit-exact model and the RTL.
