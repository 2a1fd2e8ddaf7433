R025 Release 1.2: make signoff from a clean checkout of commit ce90665
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ce90665 beside the project's
lock folder, with build/ linked to an empty folder, ENGINES = 2 and eight OpenROAD threads:
synthesis to GDS, the views, the project's own checks and the whole sign-off run. It took 8,555 s
(2 h 23 min): 4,638 s of flow, partly beside the sign-off of run R023, R024's checks and a CI run. The flow
reads the per-layer RC fit, limits fanout to 20 loads and wire length to 90 um at placement,
repeats long wires at global route and repairs to the margins that R017 measured. Every stage
repeated run R024 exactly, so R024's correlation and margin figures hold for this layout too, and
the correlation check here gave the same figures.

::

    SIGNOFF PASS decon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps), margin
     - hold at FF (ps)
     - cells
   * - placement
     - +57.0, 75
     - --
     - 97,038
   * - scan stitching
     - +31.5, 35
     - --
     - 97,111
   * - clock tree
     - +53.7, 55
     - +6.0
     - 101,651
   * - global route
     - +49.1, 50 (overflow 0)
     - +10.0
     - 101,993
   * - extracted, before the ECO
     - +20.0
     - +3.1
     - --
   * - ECO (20 nets, 1 round, 0 router violations) and final
     - +20.0
     - +1.5
     - 102,004
   * - sign-off
     - +20.0 (36 of 36 slack items)
     - +1.5
     - 102,021 placed, 58.32% utilisation

Sign-off passed every check that applies, among them clocks (42.1 ps of clock pin slew at TT
against 60), slack in func and shift at every corner, electrical, DRC, LVS, routing, grid, IR (VDD
1.83%, VSS 2.03%), power (84.8 mW), equivalence, the netlist against the RTL, gate-level simulation
(24 of 24), crossings, coverage (99.9% lines, 99.3% branches), mutants (28 of 30, 16 of 20), the
lock and the goals (8.0 cycles per pixel, 100% of pixels within 1 LSB). Against release 1.1 (R023)
it gives up 3.0 ps of setup and 1.4 ps of hold, and has 1,694 more cells, most of them the fanout
repair's buffers. The worst setup path is ``u_fwd_transpose.read_bank_reg`` to
``u_fwd_transpose.bank_free[0]_reg``, and the worst hold path, in both modes, the scan path from
``u_ola.line_data[1][48]_reg`` to ``u_ola.segment_address[0][3]_reg/SI``.

The project's own checks ran: floorplan, bump feed points, SLVT share (5.33% of 102,021 cells),
scan shift (17 chains, 787 shift cycles, no miss, and its bad case fails on the planted swap and
cut), the four-state run and its bad case, the views (17 files) and the RC drift (every figure
within 5% of the committed fit) passed. The clock check passed in func and shift:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion (ps)
     - clk_core skew (ps)
     - derated skew (ps)
     - clk_out insertion / skew (ps)
   * - SS
     - 303.8
     - 66.2
     - 93.2
     - 80.9 / 11.6
   * - TT
     - 245.5
     - 55.7
     - 77.4
     - 63.4 / 10.2
   * - FF
     - 216.1
     - 50.9
     - 70.0
     - 54.8 / 10.3

The tree's insertion delay rose by 7.6 ps at SS against R023. The tree stage now estimates its wire
with the fitted M5 figures, and the fanout repair moved the placement under the taps.

The timing correlation missed as signoff/pending lists it:

::

    FAIL global route against extraction: worst +8.15% at u_window.sample_high_4[15]_reg/D, 65 of 2000 endpoints over 5%, 0 missing (at most 20)
    FAIL slack lost from cts to extraction: worst 67.82 ps at u_filter.u_otf0.u_macro/wd_in[78] against the cts margin of 55 ps, 0 missing (at most 20)
    check timing_correlation: open, listed in signoff/pending

runs/R025-signoff.json and runs/R025-worst-paths.txt are excerpts of the run's report, and
runs/signoff.csv holds its recorded figures. doc/layout.png and doc/clock_tree.png are drawn from its
GDS and its tree-stage database.
