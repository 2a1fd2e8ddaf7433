R046 to R048: release 2.2
=========================

One ``make signoff SIGNOFF_FLAGS=--record`` (R046, decon) beside one ``make signoff-e4
SIGNOFF_FLAGS=--record`` (R047, decon_e4) from a clean checkout of commit 2fb5039 beside the lock
folder, with build/ on an empty folder, then ``signoff run --release`` on decon's build with its
own output folder, and for the grade one ``signoff run --release`` on R047's build from commit
09d5356 (R048), which lists the grade's per-block flag registers as retimed. It is the first layout
of the offset-code arithmetic (commits cce7b6f, da1d907 and 298ea82) and of decon's RC fit made
again from R044 (af5b13d). R046 took 1 h 33 min and R047 2 h 5 min on 15 cores, beside each other
and a CI run at nice 10 for their first 17 minutes.

Before the runs
---------------

CI on a clean clone of cce7b6f, the first form of the arithmetic, failed two runs of the locked
bench:

::

    fail run/test=reset_min: BENCH FAIL reset_min: 1 errors, after: ERROR 7172.579 ns m_axis: block 0 beat 4: 0087208e7091d0925, expected 0087208e7091e0925
    fail run/test=flatfield: BENCH FAIL flatfield: 40 errors, after: ERROR 67790.856 ns flatfield: flat block 16 beat 6: 0005000400040004, input 0004000400040004

Its shares were rounded to 3/8 pixel and wrapped in 16 bits, so the four roundings of a pixel could
add up to 0.75 pixel, and its offset code came from the previous tile in the stream, so a stripe
sent again after an output reset alone started from the previous stripe's code. da1d907 replaced
both: 18-bit shares at a quarter pixel with a coded line store, and codes from the stripe's own
pixels. Synthesis and floorplan of each commit then read:

.. list-table::
   :header-rows: 1

   * - commit
     - synthesised cells
     - utilization at the floorplan (limit 55.5%)
   * - 58df317 (release 2.1, R044)
     - 102,932
     - 55.69%
   * - cce7b6f
     - 109,471
     - 57.47%
   * - da1d907
     - --
     - 56.72%
   * - 298ea82
     - 99,439
     - 54.67%

The largest growth of cce7b6f was the filter's k x W scaling and its widened product trees and the
inverse row engine's 43691 multiply (1,890 cells in the unit synthesis); 298ea82 narrowed the code
to 0 to 4, formed the offset from the 16 x 16 product, and made the engines take their controls
once per block (about 167 flops less per engine).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R046 (decon)
     - R047 (decon_e4)
   * - sign-off
     - SIGNOFF PASS
     - PASS, 28 checks; --release PASS, 29
     - FAIL on rtl (27 passed); R048: --release PASS, 29
   * - setup at SS, hold at FF (sign-off)
     - no negative slack
     - +43.0, +6.5 ps
     - +22.0, +5.5 ps
   * - clock pin slew at TT
     - 60 ps
     - 42.1 ps
     - 42.3 ps
   * - IR drop VDD, VSS
     - 2.5%
     - 1.83%, 2.05%
     - 1.62%, 0.84%
   * - power on the workload
     - --
     - 87.4 mW
     - 117.4 mW
   * - clk_core insertion, skew at SS (extracted, without derates)
     - 350, 80 ps
     - 293.9, 59.0 ps
     - 291.0, 54.5 ps
   * - global route against extraction
     - 5% on 2,000 endpoints
     - 0 over, worst +4.58%
     - 0 over, worst +3.90%
   * - slack lost from the tree stage
     - 55 ps
     - 51.69 ps
     - 58.12 ps (missed, 2 endpoints)
   * - per-layer RC drift
     - 5%
     - every figure within 4.46% (trunk M6 -2.96%)
     - every figure within 4.57% (trunk M3)
   * - utilization at the floorplan
     - 54%, 1.5 points
     - 54.67%
     - 55.68% (missed)
   * - synthesised cells, placed cells
     - --
     - 99,439, 102,256
     - 121,000, 124,944
   * - SLVT share
     - 32%
     - 3.70%
     - 5.60%

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R044 (release 2.1)
     - R046
     - R045 (release 2.1)
     - R047
   * - placement (75)
     - +70.0
     - +72.7
     - +60.8
     - +49.5
   * - stitching (35)
     - +63.6
     - +59.1
     - +24.0
     - +10.0
   * - tree stage (55)
     - +54.1, hold +8.5
     - +53.8, hold +6.2
     - +55.0, hold +8.5
     - +53.0, hold +9.1
   * - global route (50)
     - +49.7, hold +10.0
     - +48.6, hold +10.0
     - +40.6, hold +10.1
     - +46.6, hold +9.8
   * - final (extracted)
     - +46.1, hold +6.0
     - +43.0, hold +6.5
     - +26.5, hold +5.6
     - +22.0, hold +5.5

Detailed route ended with no violation on both (1,425 s and 2,118 s), and each ECO took one round
(662 s and 944 s). ``make margin-figures`` on R046 measured the losses that doc/margins.rst now
gives (placement 45.8 ps, stitching 33.8, tree 28.1, global route 16.8; every one within its
margin), and its tables name the endpoints that stop decon's stages. The grade's stage paths were
not read and its losses were not measured.

Own checks
----------

decon passed every project check: clock tree (func and shift at SS, TT and FF), SLVT, scan (17
chains, 804 shift cycles, 0 failed), four-state, bumps, floorplan, correlation and RC drift:

::

    PASS utilization: 54.67% against 54%
    PASS global route against extraction: worst +4.58% at u_window.sample_high_4[13]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 51.69 ps at g_two.u_cg_fft_fwd.u_icg/ENA against the cts margin of 55 ps, 0 missing (at most 20)
    PASS clock_trunk M6 capacitance: committed 1.2185E-01, refitted 1.1824E-01, -2.96% (limit 5%)
    PASS M6 capacitance: committed 1.6811E-01, refitted 1.6061E-01, -4.46% (limit 5%)

The grade missed two, so ``make signoff-e4`` ended with an error:

::

    FAIL utilization: 55.68% against 54% (1.5 points allowed)
    FAIL slack lost from cts to extraction: worst 58.12 ps at u_filter.round_addend[15]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)

The two endpoints over 55 ps are the filter's rounding addend (bits 15 and 17) from
g_four.u_stage_b.in_tile_reg, ending at +42.1 and +90.7 ps at sign-off. The grade's utilization
rose from 55.46% (R045) while decon's fell from 55.69%; which of the grade's units grew was not
measured. Both stand in signoff/pending.

The grade's rtl check
---------------------

R047's sign-off failed one check:

::

    FAIL  rtl          5 of 6 items passed, 1418 s
            fail registers: 114 of 14154 registers' next states differ from the RTL: g_four.u_fft_fwd_row.applied_shift[0], ...

In the grade the forward row and inverse column engines take in_scale tied at 1 and the inverse
row engine in_share tied at 1. Synthesis replaces the registers that take those flags once per
block, which have a constant input and no reset, by the constant, so applied_shift, out_exponent
and the share register stand behind simpler logic with no partner for the flags, and from matched
start states the RTL's free flag made their next states differ. decon's shared engines take both
values and passed. Listing the registers that the flags feed as retimed made 408 registers differ
(a trial with ``--only rtl``); listing the flag registers themselves gave:

::

    PASS  rtl          7 of 7 items passed, 836 s
            note: not a full proof: 422 of 41676 compare points rest on 20000 random cycles (g_four.u_fft_fwd_row.applied_shift[0], ...)

R048 is the whole ``signoff run --release`` on R047's build with that entry (commit 09d5356, whose
only change from 2fb5039 is the entry): SIGNOFF PASS with 29 checks, rtl among them (7 of 7 items,
1,308 s), and frozen, antenna, rebuilt, levels and faults N/A.

Not done
--------

The grade's stage paths and losses, a fit made again from R046 or R047, and the hold-model
comparison of doc/integration.rst (still R027's) were not run.
