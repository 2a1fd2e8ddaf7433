R023 Release 1.1: make signoff from a clean checkout of commit bfbacd1
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit bfbacd1 beside the project's
lock folder, with build/ linked to an empty folder, ENGINES = 2 and eight OpenROAD threads:
synthesis to GDS, the views, the project's own checks and the whole sign-off run. It took 8,154 s
(2 h 16 min): 4,096 s of flow, with another flow (run R024) on the same machine for most of it.
The flow is R019's with the ECO that splits slow clock leaf nets ahead of its hold repair (R022).
Up to detailed routing it repeated R019 exactly.

::

    SIGNOFF PASS decon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps), margin
     - hold at FF (ps)
     - cells
   * - placement
     - +44.9, 45
     - --
     - 95,251
   * - scan stitching
     - +22.6, 45
     - --
     - 95,330
   * - clock tree
     - +17.7, 25
     - +8.2
     - 100,027
   * - global route
     - +14.3, 15 (overflow 0)
     - +10.0
     - 100,293
   * - extracted, before the ECO
     - +23.0
     - -9.8, 1 endpoint
     - --
   * - ECO (30 nets, 1 round, 0 router violations) and final
     - +23.0
     - +2.9
     - 100,310
   * - sign-off
     - +23.0 (36 of 36 slack items)
     - +2.9
     - 100,327 placed, 57.97% utilisation

Sign-off passed every check that applies, among them clocks (44.7 ps of clock pin slew at TT
against 60, where R019 read 66.1), slack in func and shift at every corner, electrical, DRC, LVS,
routing, grid, IR (VDD 1.83%, VSS 2.05%), power (85.3 mW), equivalence, the netlist against the RTL,
gate-level simulation (24 of 24), crossings, coverage (99.9% lines, 99.3% branches), mutants (28 of
30, 16 of 20) and the goals (8.0 cycles per pixel, 100% of pixels within 1 LSB). Its lock check
passed too, since the clone sat beside the lock folder, where R019's clone did not. The ECO's hold
repair left +2.9 ps at FF, under its own 5 ps margin, on the scan path
``u_ola.line_data[1][48]_reg/QN`` to ``u_ola.line_data[2][44]_reg/SI``.

The project's own checks ran: floorplan, bump feed points, SLVT share (2.56%), scan shift (17
chains, 787 shift cycles, no miss, and its bad case fails on the planted swap and cut), the
four-state run and its bad case, the views (17 files, each delivered SDC equal to its mode SDC at
352 slack figures) and the RC drift (every figure within 2.75% of the committed fit) passed. The
clock check passed in func and shift:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion (ps)
     - clk_core skew (ps)
     - derated skew (ps)
     - clk_out insertion / skew (ps)
   * - SS
     - 296.2
     - 63.6
     - 90.0
     - 86.8 / 15.5
   * - TT
     - 238.0
     - 52.1
     - 73.3
     - 68.5 / 14.4
   * - FF
     - 208.6
     - 46.8
     - 65.3
     - 59.5 / 14.6

The timing correlation missed as signoff/pending lists it, with R019's figures: global route is more
than 5% above extraction at 1,997 of the 2,000 worst endpoints (worst +12.31%), and the slack lost
from the tree stage reaches 102.45 ps (``u_out_fifo.memory[17][55]_reg/D``) against the 25 ps
margin. This flow still estimates with the kit's RC and has no fanout limit (run R024).

runs/R023-signoff.json and runs/R023-worst-paths.txt are excerpts of the run's report, and
runs/signoff.csv holds its recorded figures.
