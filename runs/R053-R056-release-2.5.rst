R053 to R056: release 2.5, the filter's Laplacian term and gain, and the inverse column output
==============================================================================================

Release 2.4's arithmetic left two kinds of lens-like input outside the accuracy target.
Full-contrast checkerboards and bars through Gaussian lenses of 3.5 to 6 pixels (round, elongated
and off-centre) at the least g of a gain of 4 reached 84% to 97% within 1 LSB, with pixels up to 4
LSB off. The filter held the Laplacian's spectrum as a[k] = round(4096 (2 - 2 cos)), a step of
1/4096, and with g near 10,000 and more, where g s^2 is most of D, the gain was off by up to 0.14%
in most bins. Natural stripes through halo lens A with the boxcar window reached 99.71%: the inverse
column output held each frame at a step of 2^c_j in 16 bits, and a gain above 3 over most bins
amplified that step.

A scratch probe of the bit-exact model (not committed) tried each remedy alone over 48 halo-lens
stripes, 16 stripes through the Gaussian lens of 4 pixels, 120 checkerboards of 2 to 24 pixel
squares through Gaussian lenses of 3.5, 4 and 6 pixels, and 54 targets through elongated and
off-centre lenses:

.. list-table::
   :header-rows: 1

   * - arithmetic
     - halo-lens stripes, worst
     - checkerboards, worst
   * - release 2.4
     - 99.707%
     - 83.984%
   * - Laplacian at 2^-16 alone
     - 99.756%
     - 99.902%
   * - and 17-bit inverse column parts (does not fit the 32-bit word)
     - 100%
     - 100%
   * - and offset rounding of conjugate frames alone
     - 99.854%
     - 100%
   * - and whole real values for kc 0 and 8 and offset rounding (chosen)
     - 99.951%
     - 100%

Only the real part of the inverse row output reaches the pixels, so the imaginary parts of bins kc 0
and 8 do not matter, and a conjugate pair matters only through Z[kc] + conj(Z[16 - kc]). Frames 0
and 1 therefore leave the inverse column engine as one exact real value in the 32-bit word, and the
other frames round half a step apart between kc and 16 - kc, as the forward row pass does. A
rotated (re + im, re - im) format was tried in the model and saturates, since |re| + |im| of a
sample can exceed the frame's L1 bound by up to the square root of 2.

A review of the changed arithmetic (design review B1, B2) found two older faults on lens-like
input: through Gaussian lenses of 9.2 to 10.5 pixels H is a few LSB at the first bins, where Gm kept
5 or 6 significant bits (bars 53.5% to 97.96%), and at 10.5 pixels the floor of D at 2^14 cut the
gain. The filter now takes a gain exponent and a floor of 2^10. The first layout pair, R053 and R054
(commit 54df679), held s^2 in a 39-bit table with a 40 x 16 product, which took decon to 55.49% at
the floorplan against its limit of 55.5%; they were stopped in decon's ECO and the grade's detailed
routing when the filter changed again, and commit 9ea1cf0 keeps q = rnd(s^2, 8) in 31 bits with the
former product, which gives the same figures in the model's sweep.

The runs
--------

R053 (decon) and R054 (the grade) started at 01:12 from clean checkouts of 54df679. R053 read
55.49% at the floorplan (102,897 synthesised cells against 100,884 on release 2.4) and ended its
stages at +47.0 (placement), +35.6, +54.6 and +47.4 ps; R054 read 54.80% and +49.5, +40.4, +52.9 and
+48.2 ps. Both were stopped at 02:30, in decon's ECO and the grade's detailed routing.

R055 and R056 started at 02:30 side by side, each from its own clean checkout of 9ea1cf0 beside the
lock folder with build/ on an empty folder: ``make signoff SIGNOFF_FLAGS=--record`` (decon) and
``make signoff-e4 SIGNOFF_FLAGS=--record`` (decon_e4). ``signoff run --release`` was started on
each build, with its own output folder, as soon as its sign-off run had begun, and ``make
margin-figures`` on R055 beside them. With four sign-off runs on the machine, the kernel's
out-of-memory killer ended R056's sign-off run (9.5 GB) after 9 checks had passed, and its stray
timing sessions were stopped by hand.

.. list-table::
   :header-rows: 1

   * - figure
     - R051 (decon, release 2.4)
     - R055 (decon)
     - R052 (grade, release 2.4)
     - R056 (grade)
   * - utilization at the floorplan
     - 55.02%
     - 55.12%
     - 54.30%
     - 54.81%
   * - synthesised cells
     - 100,884
     - 101,372
     - 115,481
     - 117,637
   * - worst setup at placement, stitching, tree, global route (ps)
     - +71.6, +56.2, +52.2, +48.7
     - +69.7, +43.2, +53.6, +48.1
     - +58.6, +43.4, +52.7, +48.6
     - +48.1, +28.8, +52.3, +47.9
   * - final setup, hold (ps)
     - +32.5, +5.8
     - +40.6, +7.1
     - +27.4, +5.3
     - +25.1, +5.4
   * - skew SS, TT, FF (ps)
     - 64.1, 53.3, 49.0
     - 57.7, 46.6, 41.6
     - 56.7, 47.2, 44.4
     - 53.1, 46.0, 42.7
   * - global route against extraction
     - worst +5.25% (miss)
     - worst +4.45%
     - worst +4.33%
     - worst +5.67%, 1 of 2,000 over 5% (miss)
   * - slack lost from the tree stage
     - 58.77 ps (miss)
     - 35.38 ps
     - 53.26 ps
     - 75.05 ps (miss)
   * - RC drift
     - trunk M6 capacitance -7.65% (miss)
     - trunk M6 capacitance -10.09% (miss)
     - within 4.29%
     - trunk wire on M4 outside the fit (miss)
   * - verdict
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 28
     - not reached
     - killed; --release 28 passed, record failed

From the own checks::

    PASS global route against extraction: worst +4.45% at u_window.sample_low_4[19]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 35.38 ps at u_out_fifo.memory[16][7]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)
    FAIL clock_trunk M6 capacitance: committed 1.2185E-01, refitted 1.0955E-01, -10.09% (limit 5%)
    FAIL global route against extraction: worst +5.67% at u_window.sample_low_4[18]_reg/D, 1 of 2000 endpoints over 5%, 0 missing (at most 20)
    FAIL slack lost from cts to extraction: worst 75.05 ps at u_fwd_transpose.bank_data[4]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)
    FAIL clock_trunk M4 capacitance: in only one of the fits

The first three lines are R055's, the others R056's. Not done: the paths behind R056's misses were
not read, no RC fit was made again (decon's trunk M6 has now read +10.08%, -2.96%, -7.65% and
-10.09% against the fit from R044), and the grade's stage losses and picture were not measured.

``signoff run --release`` on R055's build, with its own output folder, gave SIGNOFF PASS with 29
checks. On R056's build it gave SIGNOFF FAIL: 28 checks passed and record failed, since
runs/signoff.csv still holds the grade's figures from R050 (excepted endpoints 11,724 against 12,420
recorded). The grade needs a whole sign-off run with ``--record`` on its layout, run alone or with
fewer sessions beside it.
