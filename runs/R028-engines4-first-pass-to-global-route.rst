R028 Four-engine grade: first synthesis, outline, bench checks and layout to global route
=========================================================================================

The first runs of the grade decon_e4 (ENGINES = 4 through the DECON_ENGINES define), from the flow
of commit 7b9e70a in the working build folder, 8 threads: synthesis, the grade's bench, coverage
and mutant checks in signoff, and the flow from the floorplan through global route with decon's
settings except the outline. The grid of this run is decon's, so the run judges size, outline and
timing, and the grid is sized from it (see Power grid below).

decon unchanged
---------------

With the define in rtl/decon.sv and synthesis taking the design description's defines in place of
``-G ENGINES``, decon's synthesised netlist is byte for byte the netlist of release 1.3 (R027,
97,048 cells). signoff's rtl and equiv checks of R027's final netlist against the changed RTL
passed (33,876 compare points, 66 of them on random cycles as before).

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - decon (R011)
     - decon_e4 (R028)
   * - synthesised cells
     - 97,048
     - 114,168
   * - flops
     - 10,877
     - 12,925
   * - cell area (um^2)
     - 11,684
     - 13,751
   * - core (um)
     - 245.808 x 153.360
     - 257.904 x 160.920
   * - die (um)
     - 250.128 x 157.680 (39,440 um^2, 1.586:1)
     - 262.224 x 165.240 (43,330 um^2, 1.587:1)
   * - utilization at the floorplan
     - 54.00%
     - 54.06%

The grade's core was sized at 54% and 1.6:1 from 13,751 um^2 of cells and 8,515 um^2 of macros
and snapped as decon's was. The die is within the grade's limits (at most 43,650 um^2, 1.55 to
1.65:1). The macro rows follow from the same floorplan script, which spaces them by their pin
channels from the core edges, so the wider core gives the logic between them about 12 um more.

Bench checks
------------

``signoff run signoff/decon_e4.toml --only lock,design,bench,coverage,mutants``: all five passed.
The workload measured 4.0 cycles per pixel (the grade's limit) with 100% of pixels within 1 LSB.
Coverage was 99.7% of lines and 99.1% of branches, and the benches caught 29 of 30 mutants over all
modules and 16 of 20 in control logic. The five survivors are examined in Verification.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps), margin
     - hold at FF (ps)
     - cells
     - decon R027 setup
   * - global placement
     - -7.4, 75
     - -8.4
     - 111,498
     - -14.3
   * - placement
     - +58.1, 75
     - -8.4
     - 113,628
     - +62.5
   * - stitch
     - +29.5, 35
     - -8.1
     - 113,724
     - +47.2
   * - clock tree
     - +51.4, 55
     - +6.5
     - 117,669
     - +54.0
   * - global route
     - +42.0, 50
     - +10.0
     - 118,023
     - +49.8

Global route had no overflow, with M2 at 39.8% of its resources, M3 at 28.6%, M5 at 3.6%, M6 at
8.3% and M7 at 0.1%. The stitch stage and global route end on the filter's multiplier, as decon
does. The scan chains are 16 on clk_core of 802 or 803 flops and one of 69 on clk_out; 144 of the
12,824 clk_core links cross between clock taps. Stage times: global placement 387 s, placement
239 s, stitch 72 s, tree 345 s.

Power grid
----------

signoff judges IR drop only on a routed database (its extraction found no routed net on R027's
placed one), so the grid was sized with an estimate of the project's own, scripts/grid_estimate.tcl
(``make grid-estimate``): OpenROAD's static solver on the placed design, each rail fed only at the
bump points that scripts/bump_points.tcl gives for its straps, macros at the specification's figures
and the cells at either the powers of a sign-off power report or a total shared by cell area. It
reads no Liberty, since with a corner loaded every drop came out about 25 times larger, a cause
that was not found.

On R027's final database with R027's own cell powers (41.5 mW of cells and 20.1 mW of macros) the
estimate gave 8.5 mV on VDD and 9.4 mV on VSS, both at the clock tap buffers in the northwest, where
sign-off measured 12.8 and 14.4 mV (the latter at the quarter store). The estimate reads about two
thirds of sign-off's figure. With the same power shared by area it gave 4.1 and 6.3 mV, so the clock
buffers' hot spots count for much of the drop.

decon's logic draws 41.5 mW in sign-off's IR power. The grade's units each handle a tile twice as
often, and the clock tree and leakage grow with its 19% more flops, so about 75 mW is expected and
85 mW was taken. On the grade's stitched design with 85 mW shared by area:

.. list-table::
   :header-rows: 1

   * - straps (width, pitch in um)
     - VDD (mV)
     - VSS (mV)
   * - decon's: M5 0.12 at 5.4, M6 0.288 at 5.4, M7 0.544 at 10.8, M8 and M9 1.6 at 12.5
     - 7.9
     - 8.7
   * - M8 and M9 2.0
     - 6.6
     - 6.9
   * - M7 at 5.4
     - 6.2
     - 7.7
   * - M5 and M6 at 2.7
     - 6.2
     - 7.4
   * - M6 at 2.7, M7 at 5.4, M8 and M9 2.0
     - 4.6
     - 5.5
   * - M5 and M6 at 2.7, M7 at 5.4, M8 and M9 2.0 (taken)
     - 4.1
     - 5.0

The last grid, built on R027's final database with R027's cell powers, took the hot spots from 8.5
to 4.1 mV on VDD and from 9.4 to 4.6 mV on VSS, so it halves the drop where decon's is worst too.
The kit allows M8 and M9 straps of at most 2.0 um (PDN-0107 refused 3.2). Its straps take 12% of
M5, 25% of M6 and 23% of M7, where this run's global route used 4%, 8% and 0.1% of them. The M9
offset of 2.69 um keeps two straps of each net under every bump pad: 15 VDD bumps with 120 feed
points and 24 VSS bumps with 143. decon's measured 14.4 mV, scaled by the grade's higher density
(1.4 to 1.9 times in the estimate) and halved by the grid, gives about 10 to 14 mV against the
limit of 17.5 mV. The grid is in flow/decon/decon_e4.tcl and the feed points in
signoff/decon_e4.bumps.toml; sign-off's figure comes with the grade's first routed run.
