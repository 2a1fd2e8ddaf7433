R027 Release 1.3: make signoff from a clean checkout of commit c7c56a9
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit c7c56a9 beside the project's
lock folder, with build/ linked to an empty folder, ENGINES = 2 and eight OpenROAD threads:
synthesis to GDS, the views, the project's own checks side by side and the whole sign-off run. It
took 6,893 s (1 h 55 min): 3,915 s of flow, beside a CI run for its first 17 minutes. The flow is
that of the experiment run R026, which it repeated exactly at every stage, and adds only the hold
models to the views and the side-by-side checks.

::

    SIGNOFF PASS decon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff exit 0 after 6893 s

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps), margin
     - hold at FF (ps)
     - R025 setup, hold
   * - placement
     - +62.5, 75
     - --
     - +57.0
   * - scan stitching
     - +47.2, 35
     - --
     - +31.5
   * - clock tree
     - +54.0, 55
     - +9.2
     - +53.7, +6.0
   * - global route
     - +49.8, 50 (overflow 0)
     - +10.0
     - +49.1, +10.0
   * - extracted, before the ECO
     - +34.8
     - +2.1
     - +20.0, +3.1
   * - ECO (53 nets, 1 round, 0 router violations) and final
     - +34.4
     - +5.0
     - +20.0, +1.5
   * - sign-off
     - +34.4 (36 of 36 slack items)
     - +5.1
     - +20.0, +1.5

Sign-off passed every check that applies, among them clocks (31.7 ps of clock pin slew at TT
against 60), slack in func and shift at every corner, electrical (13 of 13), DRC, LVS, routing,
grid, IR (VDD 1.83%, VSS 2.05%), power (85.5 mW), equivalence, the netlist against the RTL,
gate-level simulation (24 of 24), crossings, coverage (99.9% lines, 99.3% branches), mutants (28 of
30, 16 of 20), the lock and the goals (8.0 cycles per pixel, 100% of pixels within 1 LSB). The
design has 99,976 placed cells at 58.2% utilisation. The worst setup path is now the filter's
multiplier, ``u_filter.gain_re[3]_reg`` to ``u_filter.product_im_sum[11]_reg`` (+34.4 ps), and the
worst hold path ``g_two.u_fft_inv.out_im[13]_reg`` to the write data of
``u_inv_transpose.u_bank0.u_macro`` (+5.1 ps at FF). R025's worst path, ``u_fwd_transpose.read_bank_reg``
to ``u_fwd_transpose.bank_free[0]_reg``, has +99.0 ps at SS: its last gate, ``_116256_`` (NOR2x1), now
drives 3.2 fF at 44.5 ps of slew, where it drove 15.2 fF at 188 ps, since placement now puts the
flag's register beside it.

The project's own checks passed: floorplan, bump feed points, SLVT share (4.84% of 99,976 cells),
scan shift (17 chains, 788 shift cycles, no miss, and its bad case fails on the planted swap and
cut), the four-state run and its bad case, the views (20 files, hold models included) and the RC
drift (every figure within 5% of the committed fit, the trunk rule's among them). The clock check
passed in func and shift:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion (ps)
     - clk_core skew (ps)
     - derated skew (ps)
     - clk_out insertion / skew (ps)
   * - SS
     - 306.8
     - 70.5
     - 97.6
     - 73.4 / 9.2
   * - TT
     - 248.2
     - 59.8
     - 81.6
     - 57.5 / 8.1
   * - FF
     - 218.7
     - 55.0
     - 74.1
     - 49.5 / 7.8

The timing correlation passed, with R026's figures:

::

    PASS global route against extraction: worst +3.96% at u_window.sample_low_4[20]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 54.63 ps at u_out_fifo.block_beat[1]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)
    check timing_correlation: pass

signoff/pending was empty, and ``signoff run signoff/decon.toml -D flow=build/flow/e2 --release``
then ran on the same build and passed (29 checks, the record's 18 figures compared with
runs/signoff.csv among them; 2,134 s). That run used the default report folder and so emptied the first run's,
and runs/R027-signoff.json and runs/R027-worst-paths.txt are excerpts of its report. runs/signoff.csv
holds the first run's recorded figures. doc/layout.png and doc/clock_tree.png are drawn from R027's
GDS and its tree-stage database.

Stage times, views and checks
-----------------------------

The views and the own checks took about 16 minutes side by side (R025: one after another, within
its 65 minutes of views, checks and sign-off run), and the sign-off run about 33 minutes, of which
gate-level simulation was the longest part. The flow's stage times are tabled in the flow's manual
(Time per stage). The ECO's router made one whole-die pass (220 s, 70 violations) and cleared them
in 8 s of repair passes, where the stock schedule had made a second whole-die pass in R025.

Not checked here: the four-engine grade, and the gain of the side-by-side checks against one after
another on this machine, which was measured on R025's build only.
