R028 Four-engine grade: first synthesis, outline, bench checks and layout to global route
========================================================================================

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
