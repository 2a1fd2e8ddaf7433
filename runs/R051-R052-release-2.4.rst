R051 and R052: release 2.4, exact partial sums and finer forward formats
=========================================================================

Release 2.3's arithmetic left two kinds of legal input outside the accuracy target. Bright flat
fields through Gaussian lenses of 3 to 4 pixels came out 4095 at pixel (7, 7) of every block (98.44%
within 1 LSB): the sum of a block's first three shares, which waited in the line store's 16-bit
code, fell below the code's end at -7,168 pixels (-8,420.5 pixels for a field of 3500 through the
lens of 3.5 pixels with the boxcar window) and was stored as that end. Full-contrast targets
through the two halo lenses reached only 99.05% to 99.9%: a bar edge took the forward row to a
step of 1 pixel for the whole row, the forward column output's step grew with the frame's L1, and a
gain of 3.3 to 3.9 over most bins amplified both roundings.

A scratch probe of the bit-exact model (not committed) split the error of the bar targets by
stage. With the line store exact, the forward row at 1/8 without saturation and the column output
at 1/2 lifted every target to 99.976% or more, as the report said; the windowed sample's step of
1/16 then left the largest single rounding (0.126 pixel rms of error at the output on the bars,
against 0.032 at a step of 1/64). The forward transpose cannot hold a row at 1/8 in 16 bits, so
each row sample takes its own exponent with 15-bit mantissas, and the two conjugate halves of a
real row's spectrum round half a step apart, which gives the pair one more bit through a lens's
conjugate-symmetric OTF.

In the overlap-add the three-share sum is now kept exactly, its low 16 bits in the line store and
its high 3 bits beside the lower right quarter in the 64x28 store, and the lower right quarter
waits there as it is. Only two-share sums are coded, and the code moved to -11,264 and 16,383.5
pixels with quarter pixels exact from -1,024 to 4,095.75. A first version coded the one-share sums
as well; a review of the changed plan found a flat field of 4095 through a Gaussian lens of 4.3
pixels with the boxcar window whose one-share sum of 17,707 pixels passed that code's end (design
review A1), and ``make check-model`` now sweeps 375 lenses in fine steps with three windows.

The runs
--------

Both runs started at 06:23 side by side, each from its own clean checkout of a692e3f beside the
lock folder with build/ on an empty folder: R051 ``make signoff SIGNOFF_FLAGS=--record`` (decon)
and R052 ``make signoff-e4 SIGNOFF_FLAGS=--record`` (decon_e4), with a CI run at nice 10 for the
first 41 minutes. R051 ended at 09:38 (3 h 15 min), its make failing on its own checks. R052's flow,
views and own checks finished; its sign-off run had passed 19 checks and failed none when the
session's work was landed, and it ended with the session.

.. list-table::
   :header-rows: 1

   * - figure
     - R046 (decon, release 2.2)
     - R051 (decon)
     - R050 (grade, release 2.3)
     - R052 (grade)
   * - utilization at the floorplan
     - 54.67%
     - 55.02%
     - 55.00%
     - 54.30%
   * - synthesised cells
     - 99,439
     - 100,884
     - 118,084
     - 115,481
   * - worst setup at placement, stitching, tree, global route (ps)
     - +72.7, +59.1, +53.8, +48.6
     - +71.6, +56.2, +52.2, +48.7
     - +61.0, +31.4, +55.3, +48.2
     - +58.6, +43.4, +52.7, +48.6
   * - sign-off setup, hold (ps)
     - +43.0, +6.5
     - +32.5, +5.8
     - +27.7, +6.0
     - final stage +27.4, +5.3
   * - skew SS, TT, FF (ps)
     - 59.0, 49.2, 44.1
     - 64.1, 53.3, 49.0
     - 53.0, 44.3, 41.0
     - 56.7, 47.2, 44.4
   * - global route against extraction
     - worst +4.58%
     - worst +5.25%, 1 of 2,000 over 5% (miss)
     - worst +3.82%
     - worst +4.33%
   * - slack lost from the tree stage
     - 51.69 ps
     - 58.77 ps (miss)
     - 52.06 ps
     - 53.26 ps
   * - RC drift
     - within 4.46%
     - trunk M6 capacitance -7.65% (miss)
     - within 2.70%
     - within 4.29%
   * - verdict
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 28
     - not reached

From R051's own checks::

    FAIL global route against extraction: worst +5.25% at u_window.sample_high_4[17]_reg/D, 1 of 2000 endpoints over 5%, 0 missing (at most 20)
    FAIL slack lost from cts to extraction: worst 58.77 ps at u_ingress.tile_zone[2]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)
    FAIL clock_trunk M6 capacitance: committed 1.2185E-01, refitted 1.1253E-01, -7.65% (limit 5%)

Not done: the paths behind R051's three misses were not read, and the trunk's M6 figure rests on
519 um of wire (it read +10.08% and -2.96% against earlier fits), so no fit was made again. The
grade's picture, its stage losses and ``signoff run --release`` on R052 were not run. ``signoff run
--release`` on R051's build, with its own output folder, gave SIGNOFF PASS with 29 checks.
