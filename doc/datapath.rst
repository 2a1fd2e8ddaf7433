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

``satN(v)`` limits v to [-2^(N-1), 2^(N-1) - 1]. A complex value is a pair (re, im) and every
operation on it is done on both parts with the same rule. ``bitrev(i)`` reverses the four bits of i.

Window
------

The window is given by 16 unsigned coefficients ``w[n]`` (value w[n] / 2^16). Each tile is centred
on an offset ``1024 k``, with the offset code ``k = code(v) = min(4, (v + 512) >> 10)`` (0 to 4) of a
value v that the stripe itself gives before the tile is windowed:

.. list-table::
   :header-rows: 1

   * - tile
     - v
   * - tx = 0, ty = 0
     - its own first pixel, (0, 0)
   * - tx = 0, ty > 0
     - the mean of the last tile of column 0 before it, tile (0, ty - 1) in a well-formed stripe
   * - tx > 0
     - the mean of the tile before it in the stream

The mean M of a tile is the sum of its 256 pixels shifted right by 8. After reset both the previous
tile's code and column 0's code are 2. A stripe that starts with tile (0, 0) therefore gives the
same result whatever came before it.

The two-dimensional weight and the windowed sample of pixel ``x`` (12-bit unsigned) at row r and
column c are:

::

    w2 = rnd(w[r] * w[c], 16)                  (unsigned, 0 .. 65535)
    s  = rnd((x - 1024 k) * w2, 10)            (19-bit, step 1/64 pixel)

Neighbouring tiles have similar means, so the centred samples of a smooth tile are small and the
forward row pass can keep them at a fine step. The offset is put back exactly in the filter (see
Offset spectrum).

The window's own spectrum is computed whenever the window is written, with
``T[n] = (round(2^14 cos(2 pi n / 16)), round(-2^14 sin(2 pi n / 16)))``:

::

    W[k] = rnd(sum over c of w[c] * T[(k c) mod 16], 19)      (complex, step 2^-11)

Transform engine
----------------

Each decon_fft16 computes a 16-point transform of one block of 16 samples, and each block carries
an output shift ``os`` (0 to 7). The input is 19-bit signed complex in both directions and enters as
it is, ``a[n] = x[n]``. The data inside is 24 bits wide, which cannot overflow. Twiddle factors are ``Tw[n] = (round(2^14 cos(2 pi n / 16)), round(-2^14 sin(2 pi n / 16)))``
for the forward direction and their conjugates for the inverse direction. A product with a twiddle
is rounded once per part:

::

    twiddle(v, t) = (rnd(v.re*t.re - v.im*t.im, 14), rnd(v.re*t.im + v.im*t.re, 14))

Forward engine (decimation in frequency, natural order in, bit-reversed order out). With stages of span L = 8, 4, 2, 1, for every group start g (a multiple of 2L)
and j = 0 .. L-1:

::

    p = a[g + j]
    q = a[g + j + L]
    a[g + j]     = p + q
    a[g + j + L] = twiddle(p - q, Tw[j * 8 / L])

Inverse engine (decimation in time, bit-reversed order in, natural order out). With stages of span L = 1, 2, 4, 8:

::

    p = a[g + j]
    t = twiddle(a[g + j + L], conj(Tw[j * 8 / L]))
    a[g + j]     = p + t
    a[g + j + L] = p - t

With exact arithmetic the forward engine's result is ``a[n] = X[bitrev(n)]`` with X the DFT of the
block, and the inverse engine's is the sum over k of ``Y[k] exp(+j 2 pi k n / 16)`` where the input
is ``x[i] = Y[bitrev(i)]``. How a result leaves the engine depends on the pass:

.. list-table::
   :header-rows: 1

   * - pass
     - output sample n
   * - forward row
     - exponent and two 15-bit mantissas per sample, below
   * - forward column
     - ``rnd(a[n], 2)``, 21 bits
   * - inverse column
     - two 16-bit parts per sample, or one whole real value, below
   * - inverse row
     - ``sat18(rnde(a[n], os))``

In the forward row pass the input is s. Each output sample gets its own exponent e, the least
value from 0 to 3 with both parts of ``a[n]`` in ``[-2^(18 + e), 2^(18 + e) - 2^(4 + e))``, or 3.
With ``os = 4 + e`` and ``kc = bitrev(n)`` each part's mantissa is ``(a[n] + c) >> os``, a 15-bit
value at a step of ``2^(e - 2)``, where the rounding constant c is

.. list-table::
   :header-rows: 1

   * - kc
     - c of the real part
     - c of the imaginary part
   * - 0 and 8
     - 2^(os - 1)
     - 2^(os - 1)
   * - 1 to 7
     - 3 x 2^(os - 2)
     - 3 x 2^(os - 2)
   * - 9 to 15
     - 2^(os - 2)
     - 3 x 2^(os - 2) - 1

The spectrum of a real row is conjugate symmetric, so bins kc and 16 - kc hold conjugate values, up
to the engine's own rounding. Their roundings are offset by half a step, and through a filter with a conjugate-symmetric OTF (that of
every lens with a real PSF) the real output averages the two, which gives the pair one more bit.
The forward transpose keeps the sample as one 32-bit word, the exponent above the two mantissas.

In the inverse column pass the engine chooses os for each block from the block's own input. With f
the block's filter exponent and ``L1Y`` the sum of ``|re| + |im|`` over its 16 input samples, os is
the least value from ``max(0, 5 - f)`` to ``min(7, 9 - f)`` with ``L1Y < 2^(15 + os)``, or
``min(7, 9 - f)`` if there is none. The block's column exponent is ``c = os + f - 6`` (-1 to 3).
Because the real and imaginary parts of ``a[n]`` are at most L1Y, the output saturates only when
the upper limit is taken, or when the rounding lifts a value just below 2^15 to 2^15.

Only the real part of the inverse row output reaches the pixels, so the imaginary parts of bins kc = 0
and kc = 8 (frames j = 0 and 1) do not matter there, and the pair kc, 16 - kc matters only through
``Z[kc] + conj(Z[16 - kc])``. A frame of kc 0 or 8 therefore leaves the engine as one whole real value
per sample, ``v = a[n].re << (7 - os)`` (at most 31 bits, step 2^(c - 7), exact). Every other frame
leaves two 16-bit parts

::

    z = sat16((4 a[n] + q 2^os) >> (os + 2))

with the rounding constant q in quarters of the output step:

.. list-table::
   :header-rows: 1

   * - kc
     - q of the real part
     - q of the imaginary part
   * - 1 to 7
     - 3
     - 3
   * - 9 to 15
     - 1
     - 2, or 3 where a bit of a[n].im below the quarter is set

Bins kc and 16 - kc of a real image through a conjugate-symmetric OTF hold conjugate values, and their
roundings, offset by half a step as in the forward row pass, give their sum one more bit.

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
   * - forward row, sample (r, kc)
     - 1/64
     - 2^(e - 2)
     - 4 + e, chosen per sample
   * - forward column
     - 1/8
     - 1/2
     - 2
   * - filter output, frame j
     - --
     - 2^(f_j - 2)
     - --
   * - inverse column, frame j
     - 2^(f_j - 2)
     - 2^c_j, or 2^(c_j - 7) whole for kc 0 and 8
     - 6 + c_j - f_j, chosen by the engine
   * - inverse row
     - 2^(C - 3)
     - 1/4
     - 5 - C


Steps are in pixel units of the unnormalised transform. Every format holds every value of a flat
field of 4095 through the lenses that ``make check-model`` sweeps (Overlap-add and output). The tile's share of a pixel can lie far outside the pixel range
(a filter with a gain above 1 at the bins of the window's own spectrum scales the windowed tile
there), and the shares of neighbouring tiles cancel that part only in the overlap-add. The inverse
row output and the overlap-add sums are therefore wider than the pixel range, and the exponents of
the forward row output, the filter output and the inverse column output follow the data.

Column input. The column engine's input sample of row r and frame j is the stored mantissa shifted
left by ``e + 1`` (19 bits, step 1/8). While the forward row pass writes a tile into the forward
transpose, the sum ``L1_j`` of ``|re| + |im|`` of the 16 shifted samples of each frame j is
accumulated (24 bits unsigned). A row's result is at most ``4095 x 8`` pixels (the window's
coefficients sum to 8 along a row), which exponent 3 holds. The column output is bounded by
``4095 x 64`` pixels plus the rounding of the row output, within 21 bits at a step of 1/2.

Filter exponent. The filter output of frame j holds ``G (X + OW)`` with a gain G of at most 4, so its
exponent bounds the frame's data and its offset. With ``kc = bitrev(j)``, k the tile's offset code
and the offset bound ``OB_j = 8 k (|W[kc].re| + |W[kc].im|)``, which the OW of the frame exceed by
their rounding at most (``|W[kr]|`` is at most W[0] = 8 for a legal window),

::

    T_j = ((L1_j + 3) >> 2) + OB_j
    B_j = 4 T_j + (T_j >> 6)

and ``f_j`` is the least value in 0 .. 7 with ``B_j < 2^(17 + f_j)``, or 7. The last term covers the
gain's rounding above 4 and that of OW. The forward transpose keeps the filter exponent of every frame of each bank,
and the filter reads it for the frame that it is filtering.

Inverse transpose. The inverse transpose keeps the column exponent ``c_j`` of every frame and the
tile's largest, ``C = max c_j``. A frame's word holds the two parts (real part in the low half), or
the whole value v of frames 0 and 1. Sample (r, j) enters the inverse row engine's 19-bit input as
``z << (c_j - C + 3)``, or as ``rnde(z, 1)`` where ``c_j = C - 4``, so that all sixteen inputs of a
row have the step 2^(C - 3). A whole value enters as ``sat19(rnde(v, 4 + C - c_j))`` in the real part
and zero in the imaginary part.

Offset spectrum
---------------

The offset removed by the window has the spectrum ``1024 k W[kr] W[kc]``. The filter adds it to
the bin before the filter gain, so that the result is the filtered spectrum of the windowed pixels
themselves. In half-pixel units:

::

    P  = W[kr] * W[kc]                   (exact complex product)
    OW = k * rnd(P, 11)                  (per part)

Filter
------

Inputs for bin b of a tile in zone z with noise index i: the column output X (step 1/2),
the OTF value ``H`` (Q1.14 complex, from the OTF store), ``g = gamma_table[i]`` (unsigned 16-bit,
gamma = g / 2^16), and the Laplacian term ``s = a[kr] + a[kc]`` with
``a[k] = round(65536 (2 - 2 cos(2 pi k / 16)))``, whose square the filter keeps rounded in a 31-bit
table, ``q = rnd(s^2, 8)``. Then:

::

    A   = X + OW                                        half-pixel units, 22 bits
    D   = H.re^2 + H.im^2 + ((g * q) >> 12)             units of 2^-28, unsigned, below 2^35
    D   = max(D, 2^10)                                  floor
    p   = position of the leading one of D              (10 .. 34)
    m   = (D << 15) >> p                                truncated to 16 bits, 2^15 .. 2^16-1
    r0  = seed[m[14:9]]                                 unsigned 16-bit
    r1  = min(65535, rnd(r0 * (2^32 - m * r0), 31))     one Newton step
    e   = min(8, 14 - bitlength(|H.re| | |H.im|), 34 - p)  gain exponent, 0 .. 8
    Gm  = rnd(conj(H) * r1, 14 - e)                     complex, about 2^e conj(H) / D, 18 bits
    Yq  = rnd(A * Gm, p - 13 + e)                       complex, quarter-pixel units
    Y   = sat19(rnde(Yq, f_j))                          step 2^(f_j - 2), 19 bits

with ``seed[i] = min(65535, round(2^16 / (1 + (i + 0.5) / 64)))`` for i = 0 .. 63.

Through a wide lens H is only a few LSB at the first bins, where the gain is largest, so Gm keeps
up to 8 more bits where H is small (``bitlength(0)`` is 0, so e is 8 at H = 0). Gm stays below 2^16
because ``|H.re| < 2^(14 - e)``. D falls below 2^14 only where ``|H| < 2^7``, which gives e of 7 or
more, so ``p - 13 + e`` is at least 4. The limit of 34 - p keeps ``p - 13 + e`` within 21 and takes
bits only from bins whose gain is below 1/32.

Y enters the inverse column engine's 19-bit input directly, and with the filter exponent it never
saturates in a legal configuration. Y and the inverse row output are rounded half to even: with
round half up, their bias adds up in the inverse engines at tile pixel (0, 0), and a flat field
comes out 1 LSB high at some levels.

A tile whose zone is invalid or 12 and above is passed with the filter bypassed, which is the same
arithmetic with ``Yq = 2 A``.

Legal ranges. The window sums to one at 50% overlap (``w[n] + w[n + 8] = 65536``), the magnitude
of H is at most 1 in every bin, H at bin (0, 0) equal to 1 (16384, 0), g from 16 to
65535 (gamma from 2^-12), and a gain ``|H| / (|H|^2 + gamma |P|^2)`` of at most 4 in every bin. The
model rejects a configuration outside these. With a larger gain the arithmetic is still defined,
and the accuracy target does not apply.

Overlap-add and output
----------------------

The inverse row output y (step 1/4, 18 bits) is the tile's share of each pixel. decon_ola adds the
four shares of a block's pixel in the order of the stream: the lower right quarter of tile
(tx - 1, ty - 1), the lower left quarter of (tx, ty - 1), the upper right quarter of (tx - 1, ty) and
the upper left quarter of (tx, ty). The lower right quarter waits one tile in the 64x28 store as it
is. The two-share sum waits a band in the line store as a 16-bit code. The three-share sum, a 19-bit
value, waits one tile exactly: its low 16 bits take the two-share sum's place in the line store and
its high 3 bits go beside the lower right quarter in the 64x28 store.

.. list-table::
   :header-rows: 1

   * - quarter of tile tx
     - line store
     - 64x28 store
   * - upper left, from the second band
     - reads the low bits of group tx - 1
     - reads the high bits, which with the low bits and the share give the finished sum
   * - upper right, from the second band
     - reads the code of group tx, writes the low bits of the value plus the share
     - writes the high bits
   * - lower left
     - writes the code of the previous tile's lower right quarter plus the share (group tx - 1)
     - reads the previous tile's lower right quarter
   * - lower right
     - --
     - writes the share

A line store word holds four 16-bit values, codes or low bits. The code holds the sum ``q`` in quarter
pixels exactly from -1024 to 4095.75 pixels and in half pixels beyond, from -11264 to 16383.5:

::

    code  = rnde(q + 45056, 1)        q < -4096            (limited to 0 .. 20480)
          = q + 24576                 -4096 <= q < 16384
          = rnde(q + 65536, 1)        q >= 16384           (limited to 40960 .. 65535)

    value = 2 code - 45056            code < 20480
          = code - 24576              20480 <= code < 40960
          = 2 code - 65536            code >= 40960

A two-share sum within -1024 to 4095.75 pixels passes exactly, and those of a flat field without the
filter lie in 0 to 4095. The coded range holds every two-share sum of a flat field of 4095 through
Gaussian lenses of 0.3 to 10 pixels (in steps of 0.05), pillbox lenses of 0.6 to 8 pixels (steps of
0.1) and lenses with a halo of 10% to 40% of the light in the core and a Gaussian of 1 to 6 pixels, at
the least g of a gain of 4 and with the sine-squared, boxcar and smoothstep windows: the largest are
-8,246 and 12,498.5 pixels. Over the same lenses the shares reach -15,911.5 and 17,701.5 pixels, within
18 bits, and the three-share sums -13,607 and 20,006.5, within 19. ``make check-model`` recomputes
these figures, and it fails when a sum of an accuracy case reaches an end of the code.

The finished sum s of a pixel, in quarter pixels, is

::

    out = min(4095, max(0, (s + 2) >> 2))

Accuracy
--------

The accuracy target is met when at least 99.9% of the output pixels are within 1 LSB of the
floating-point model's pixels, each rounded to the nearest integer and clamped to 0 to 4095. It
applies to every legal window with the OTF of a lens, that is an OTF whose inverse DFT is a real
point spread function with no negative sample, on input whose shares and partial sums stay within
their formats (Overlap-add and output). The bit-exact model counts every share and every line store
code that leaves its format, so both conditions can be checked for a given OTF and stream. Flat
fields of 4095 through the lenses that ``make check-model`` sweeps stay within the formats. A legal
OTF of no lens, with phases set so that a flat field's share peaks at one pixel, can exceed the
18-bit share and the line store's code (design review A4), and the target does not apply to it.

The target is judged on the workload (the bench's run test=workload), on the wide-blur case of
Verification, which holds flat fields at full scale, lenses of up to 3.5 pixels and a window other
than the sine-squared one, and on the lens case, which holds saturated point sources and natural
stripes through two lenses with a halo at the largest gains that g = 16 gives them (3.31 and 3.88).
Four more cases hold the inputs that the arithmetic is sized for, each lens at the least g of a gain
of 4 unless stated:

* The flat-lens case has flat fields of 3500 to 4000 through Gaussian lenses of 3 to 6 pixels, with
  the sine-squared and boxcar windows.
* The targets case has bars, a checkerboard and backlit parts between dark levels of 50 to 150 and
  bright levels of 3700 to 4000 through both halo lenses at g = 16, full-scale bars through the
  workload's lens, and natural stripes lifted by 1000 and 1600 through Gaussian lenses of 3.5 and 4
  pixels.
* The checkers case has checkerboards of 10 to 16 pixel squares between 100 and 3700 through
  Gaussian lenses of 3.5, 4 and 6 pixels, a checkerboard and bars through Gaussian lenses of 0.7 by
  5.4 and 1.1 by 5.8 pixels, and a checkerboard through a Gaussian lens of 4 pixels centred 3 pixels
  off, with both windows. The Laplacian term is most of the denominator there.
* The halo-boxcar case has natural stripes lifted by 1005 to 1535 through halo lens A at g = 16, and
  one lifted by 598 through the Gaussian lens of 4 pixels, with the boxcar window, whose spectrum
  puts a gain above 3 on most bins.

The figures of record are ``pixels_within_1lsb_pct`` of the workload run and of
``make check-accuracy``, on the bit-exact model and the RTL of both grades.
