Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working
concrete cases through it; a second round of cases followed. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the bench run or flow run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Block (0, 0) of band 1 needs the upper right quarter of tile x0 = -8, made 256 cycles earlier; nothing stored it, so the pixel weighed 0.76 at (4, 4).
     - In rows 0 to 7 the upper right quarter is added into line store columns x0 + 8 to x0 + 15; 48 reads and 48 writes per tile.
     - test=workload (bit-exact), test=flatfield
   * - R2
     - moderate
     - With raster output all 64 quarter-store reads and 64 writes fell in rows 8 to 15, 128 accesses on one port in 128 cycles.
     - The previous lower right quarter is read in rows 0 to 7 into the words just sent; the store reads only in rows 0 to 7 and writes only in rows 8 to 15.
     - test=workload, test=width8
   * - R3
     - serious
     - With one engine for both row passes, the filter output of tile n arrived while the shared engine was busy, and each engine had to change direction frame by frame.
     - One forward engine does row n + 1 then column n, one inverse engine column n then row n - 1, each keeping its direction; tile interval 512.
     - every bench run at ENGINES = 2, the built value (make bench), and again at 4 (make bench-engines4); cell counts in runs/R001
   * - R4
     - serious
     - FIFO of 32 words, write pointer 20, read pointer 12: a reset of one side alone resent words or showed 52 words in a 32-word array.
     - Each reset is synchronised into both domains, both pointers clear while either acts, the m_axis beat sits in an output register, and Interface states each reset's outcome and minimum length.
     - test=reset_core, test=reset_out, test=reset_both, test=reset_min
   * - R5
     - serious
     - Tile n followed by an OTF packet: its last samples stayed in an engine whose gate had closed, so the OTF packet waited for good.
     - An engine runs empty frames until its last tile has left; its gate is open in reset; frame and valid control is on the ungated clock.
     - test=drain
   * - R6
     - serious
     - A tile with tlast on data beat 40 had sent 160 pixels on; an OTF cut at beat 100 had rewritten 200 bins; zone 13 named no macro.
     - Short tiles are padded, long packets cut, tables staged and written at a good tlast, a short OTF leaves its zone invalid, an invalid zone bypasses the filter; each sets status_error.
     - test=malformed
   * - R7
     - serious
     - set_max_delay without -datapath_only is not read by OpenSTA; a bound of one clk_out period let two pointer changes be in flight.
     - set_max_delay -ignore_clock_latency of one clk_core period on both pointer buses and the FIFO words, with set_false_path -hold.
     - signoff crossings (passed on the placed netlist, runs/R004); signoff timing in both modes once routed
   * - R8
     - serious
     - The setup budget used an SLVT flop's 80 ps; an LVT scan flop takes about 110 ps, and the derate about 50 ps.
     - About 680 ps is left for logic and wire at placement, after the 75 ps placement margin (Budgets in the plan), and flops stay LVT.
     - placed timing at SS (runs/R004)
   * - R9
     - moderate
     - Holding scan_en at 1 leaves gated registers unclocked in the flow's shift timing, so their hold is never repaired.
     - The flow repairs with scan_en and test_mode free; only the sign-off SDCs hold them.
     - signoff hold in shift, SS and FF: passed in runs/R008 and R010; in R009 four shift endpoints
       at FF missed by up to 2.6 ps, which the ECO stage then mended
   * - R10
     - moderate
     - cycles_per_pixel over whole bands is 4.06 at W = 512 and 8.0 at W = 8.
     - Counted between tile starts within a band in steady state.
     - test=workload (FIGURE cycles_per_pixel)
   * - R11
     - moderate
     - A handshake on the first edge of reset is counted by the DMA and lost by the block.
     - s_axis_tready and m_axis_tvalid are gated with the synchronised reset.
     - test=reset_core, test=reset_out
   * - R12
     - moderate
     - gamma = 2^-12 and a magnitude of H of 0.125 give a gain of 4; a full-scale checkerboard then wraps a bright pixel to black; H = 0 divides by zero.
     - The filter output, inverse stages and overlap-add saturate, the denominator has a floor, and Datapath arithmetic gives the legal ranges.
     - test=saturation
   * - R13
     - moderate
     - M6 and M8 are both horizontal, so the grid's straps met only where they crossed.
     - M7 straps join them, with cut pitches the kit's rules allow.
     - signoff grid, passed in runs/R008 to R011, and drc; signoff ir, passed in R011
   * - R14
     - moderate
     - One feed point per 50 um bump read 2.7% drop at 1.6 to 1.8 W/mm^2.
     - Each bump feeds the M9 straps at points inside its 16 um pad.
     - signoff ir: VSS 3.35% in runs/R010, where each VSS pad covered one M9 strap; 1.83% on VDD and
       2.02% on VSS in R011, with two straps of each rail under every pad


Second round
------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - The shift SDC holds scan_en at 1, so in OpenSTA no edge passes the clock gates and the scan paths behind them are untimed.
     - No design change. In the kit's Liberty the clock gate's rising arc is disabled when SE is held at 1 (seen in a run of our own); signoff's timing reads a Liberty whose arc keeps the edge, and its early run in shift reported no unclocked register. The flow repairs with scan_en free (R9).
     - CI early run in shift (signoff clocks and constrained: no register clock pin without a clock); signoff hold in shift after routing
   * - S2
     - serious
     - A 16-bit spectrum with one fixed scale quantises every bin in steps of 8, so about 3% of pixels miss 1 LSB at a filter gain of 2.
     - One exponent per frequency column, chosen from the column's L1 sum at the forward transpose and carried to the inverse one; guard bits inside the engines; budget at the largest legal gain of 4.
     - test=workload (FIGURE pixels_within_1lsb_pct)
   * - S3
     - serious
     - After rst_core_n alone in mid-tile, the rest of the packet was parsed as a header.
     - The DMA is reset with rst_core_n and restarts at a header; a beat where a header is due must carry the 16'hDEC0 marker, so pixel beats are discarded up to tlast.
     - test=reset_core
   * - S4
     - moderate
     - During rst_out_n alone the cleared FIFO looked empty and blocks were written into it and lost.
     - The core sees the FIFO as full while either reset acts, so no tile starts its output pass.
     - test=reset_out
   * - S5
     - moderate
     - A closed clock gate kept the FIFO write pointer from clearing under rst_out_n, so an old block was sent again.
     - The FIFO has no clock gate; both pointers and their clear logic run on the free clocks.
     - test=reset_out (idle, pointers not at zero)


Four-engine grade
-----------------

The grade decon_e4 (ENGINES = 4, see Four-engine grade in the plan) was reviewed in the same way
before it was built, from the requirements, the plan's section on the grade, both limits files
and the shared bench.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The bench instantiates decon without a parameter and sign-off forbids an override, so ENGINES = 4 set by a synthesis option leaves the bench at 8 cycles per pixel and equivalence comparing two different designs.
     - A guarded define (DECON_ENGINES) sets the default of the top's ENGINES, 2 when it is not set. The grade's design description carries it and synthesis takes the same define.
     - R028: the grade's bench at 4.0 cycles per pixel, decon's synthesised netlist identical to release 1.3's, and release 1.3's final netlist passing rtl and equiv against the changed RTL; in each grade's sign-off run equiv passes, and rtl passes on decon (R029) and failed on 86 registers of the grade (R030), which passes on the same database with the six registers that synthesis moves listed as retimed; release 2.0: both grades' whole runs pass equiv and rtl (R032, R033), and decon's netlists are byte for byte R029's
   * - G2
     - serious
     - decon drops 14.2 of 17.5 mV on VSS at 84.8 mW. At 1.6 times the power on a die 10% larger under the same bump pitch, the grade drops about 22 mV.
     - The grade's power is estimated after its first synthesis, and its grid and bump feeds are sized in its own settings and bumps file: M5 and M6 straps at 2.7 um, M7 at 5.4 um, M8 and M9 at 2.0 um wide (R028).
     - signoff ir on the grade: 1.58% on VDD and 0.84% on VSS at 113.5 mW (R030); 1.59% and 0.84% at 114.9 mW (R033, release 2.0)
   * - G3
     - serious
     - The grade's flow through stitching adds about 16 minutes to CI, and both grades in one checkout share the early-run folder, the technology set-up and the checks folder.
     - CI runs the grade's bench checks and its early run on its synthesised netlist, and its layout checks run in make signoff. Each grade has its own build, checks, correlation, scan and report folders; the technology set-up is built once for both.
     - CI's duration on a clean clone: 22 min, beside two whole runs; 19 min 22 s on commit a379555 (release 2.0), beside its two runs
   * - G4
     - serious
     - The grade's mutant draw differs from decon's where code depends on ENGINES, and the lock bars a better test if more mutants survive.
     - The grade's coverage and mutants were measured before its layout. A survivor is listed with the test that would catch it, so that the locked bench can be renewed.
     - R028: mutants 29 of 30 and 16 of 20, five survivors listed in Verification
   * - G5
     - serious
     - The own checks read one key each (timing_correlation) from one pending list, so a row added for the grade would excuse a miss of decon.
     - Each grade's own checks use keys of their own, ending in _e4 for the grade.
     - make check-pending-keys (in CI): a row of the grade must not excuse decon's miss

Datapath scaling for every legal filter
---------------------------------------

The scaling was reviewed again when the accuracy target was judged on the legal ranges instead of
the workload alone.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - A Gaussian lens of 3 pixels with g = 2234 (largest gain 3.9996) on a flat stripe at 4095 gives a tile share of up to 6,777 pixels at its window's bins. The filter output saturated at 17 bits, the inverse column and row outputs at 16 bits, and the overlap-add sums at step 1/8, so pixels came out as low as 2031 and 53.1% were within 1 LSB.
     - The filter exponent bounds each frame's G (X + OW), the inverse column engine picks its shift from each block's L1, the inverse row input aligns the frames to the tile's largest exponent, and the inverse row output and the overlap-add sums are wider than the pixel range, so only the finished sum has to lie in it (Datapath arithmetic, Scaling and Overlap-add and output).
     - make check-accuracy (the wide-blur case on both grades, bit-exact and against the floating-point model); test=workload
   * - D2
     - serious
     - A lens with a halo (30% of the light in a sharp core, the rest in a Gaussian of 3 pixels; largest gain 3.31 at g = 16) on point sources that saturate a 12-bit sensor over a dark field of 150 gives 11,926 pixels before the clamp. Sums that wrap at step 1/4 hold only -6144 to 10239, so every source came out 0 and 98.05% of the pixels were within 1 LSB.
     - The shares include the tile's offset and leave the inverse row engine in 18 bits. The overlap-add keeps one- and three-share sums exactly and holds two-share sums in a 16-bit code, exact in quarter pixels from -1024 to 4095.75 and in half pixels out to -11264 and 16383.5 (Datapath arithmetic, Overlap-add and output; A1 below).
     - make check-accuracy (the lens case on both grades, bit-exact and against the floating-point model)
   * - D3
     - serious
     - The same lens, and one of 25% in the core and a Gaussian of 2 pixels (largest gain 3.88), on the natural stripes of the scene generator: 99.85% to 99.90% and 99.51% to 99.71% of the pixels within 1 LSB. The forward row output's fixed step of 1/2 pixel, amplified by a gain above 3 over most bins, was the largest rounding.
     - Each tile is centred on 1024 k, with k from its stripe's own pixels (Datapath arithmetic, Window), and the forward row output's step follows each sample (A2 below).
     - make check-accuracy (the lens case); test=workload

Datapath formats for strong lenses
----------------------------------

The formats were reviewed again after bright flat fields through lenses of 3 to 4 pixels came out
4095 at one pixel per block (a three-share sum below the old code's end) and full-contrast targets
through the halo lenses reached only 99.05% to 99.9% within 1 LSB. The review got the requirements
and the plan with the changed arithmetic, and worked its cases with scripts of its own.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - A flat field of 4095 through a Gaussian lens of 4.3 pixels (g = 7840, gain 4) with the boxcar window gives a one-share sum of 17,707 pixels, beyond a code that ended at 16,383.5, and 2772 for 4095 at one pixel per block. The largest one-share sums lie between the whole lens widths that had been checked.
     - One-share sums are not coded: the lower right quarter waits in the 64x28 store as it is, and the three-share sum is kept exactly in the line store's low bits and the quarter store's high bits. check_model.py sweeps 375 lenses in fine steps with three windows.
     - make check-model; make check-accuracy (the flat-lens case, lenses of 3 to 6 pixels and 4.3 at 4000)
   * - A2
     - serious
     - Bars of period 24 between 50 and 3700 through the halo lens of 2 pixels: 99.05% within 1 LSB. A bar edge took the forward row to a step of 1 pixel for the whole row, and the forward column output's step grew with the frame's L1.
     - The windowed sample is kept at 1/64, each forward row output sample takes its own exponent with offset rounding of the conjugate halves, and the forward column output is kept at 1/2 (Datapath arithmetic, Transform engine and Scaling).
     - make check-accuracy (the targets case, 99.99% on the bit-exact model)
   * - A3
     - moderate
     - The 64x28 store is read in the left half of every tile row and written in the right half, so its one port is busy in every cycle of a row. A write that lags its sample by 2 cycles against a read led by 2 meets the next row's reads 4 times per row.
     - The reads and writes lag their samples by the same number of cycles, and each write puts back the untouched half of the word from the read eight samples before (plan, decon_ola).
     - test=workload and every bench run (bit for bit)
   * - A4
     - moderate
     - A legal but not lens-like OTF with the boxcar window and g = 16 (every bin at 0.999 of the magnitude that gives a gain of 4, phases chosen so that the share of a flat field peaks at one pixel) gives a share of 41,133 pixels at 4095, beyond the 18-bit inverse row output, and 12 pixels per block come out wrong.
     - None in the formats: no format that the fixed memories allow holds the sums of such filters at a useful step. The accuracy target is limited to lens OTFs, whose flat fields the formats hold through the 375 lenses of A1 (Datapath arithmetic, Accuracy).
     - --
   * - A5
     - minor
     - Bins kc and 16 - kc of one row come out of the engine a few LSB of 1/64 apart in half of the pairs, and once in 140,000 random pairs on either side of an exponent boundary, where the half-step offset is lost for that pair.
     - None: the pair then rounds as a single sample would.
     - --
   * - A6
     - minor
     - The window spectrum W is kept at a step of 2^-11, so OW at k = 4 is up to 7.7 pixels off in a bin. Where neighbouring tiles have different offset codes (2, 0, 0, 2) this leaves a fixed error of 0.41 to 0.46 pixel through a Gaussian lens of 4 pixels.
     - None so far: every accuracy case passes with it. A finer W needs a wider offset product in the filter.
     - --
   * - A7
     - minor
     - The claim that every partial sum of a flat field through a lens without gain is exact fails for an OTF of -1 at the window's bins, whose one-share sums reach -1969 pixels.
     - The claim is limited to flat fields without the filter.
     - --
   * - A8
     - minor
     - The requirements give the 64x28 store the previous tile's lower right quarter as 16-bit sums. It holds the 18-bit share and 3 high bits of a three-share sum.
     - Kept: the share needs 18 bits (D2), and the 28-bit word has room for both.
     - --

Filter gain and inverse column formats
--------------------------------------

The filter and the inverse column formats were reviewed again after checkerboards through Gaussian
lenses of 3.5 to 6 pixels reached only 84.6% within 1 LSB (the Laplacian table's step of 1/4096) and
natural stripes through halo lens A with the boxcar window 99.71% (the inverse column output's step).
The review got the requirements and the plan with the changed arithmetic (the Laplacian table at
2^-16, whole real values for bins kc 0 and 8, offset rounding of conjugate frames), and worked its
cases with the models and scripts of its own.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - moderate
     - Bars of period 20 between 50 and 3900 through a Gaussian lens of 9.4 pixels at the least g for a gain of 4 (g = 774) give 74.8% within 1 LSB, and 53.5% at 10 pixels (g = 302). |H| is 10 to 24 LSB at bins (0, 1) and (1, 0), where the gain is largest, so Gm = rnd(conj(H) r1, 14) kept 5 or 6 significant bits there (64 for 63.966).
     - Gain exponent e: Gm = rnd(conj(H) r1, 14 - e) and Yq = rnd(A Gm, p - 13 + e), with e from the bit length of |H.re| | |H.im|, up to 8 (Datapath arithmetic, Filter).
     - make check-accuracy (the wide-lens case, 100%); tb/unit/run_filter.sh (every e from 0 to 8)
   * - B2
     - moderate
     - A Gaussian lens of 10.5 pixels at g = 130 has D = 12,349 at its first bins, below the floor of 2^14, which cut the gain there to 12 for 15.9 (0 to 55% within 1 LSB). An OTF of 1 LSB at bins (0, 1) and (0, 15), whose PSF is uniform and positive, at g = 44 (gain 3.92) gave 12.5% on a cosine of amplitude 250.
     - The floor is 2^10. D is below 2^14 only where |H| < 2^7, which gives e of 7 or more and keeps the product shift at 4 or more.
     - make check-accuracy (the wide-lens case, 100%)

Checked and held: the real output of the inverse row engine is unchanged bit for bit when the
imaginary parts of inputs kc 0 and 8 change, for any OTF (200,000 random inputs); the whole value
fits 31 bits and saturates at the row input only where the other frames' 16-bit parts saturate; the
rounding constants keep the error of a conjugate pair's sum within half a step at every os from 0 to
7; D stays below 2^35 at g = 65535; and 288 stripes through Gaussian, pillbox and halo lenses with
three windows reached 99.90% or more. The square table was afterwards kept rounded to 31 bits
(q = rnd(s^2, 8)), which gives the same figures in the model's sweep of the checkers and halo-boxcar
inputs, and was not part of the review.

