R006 Clock tree variants on the stitched design
===============================================

Three trees built on the stitched database of R005 with the tree-building part of
``flow/lib/cts.tcl`` (driver scripts kept in the build folder, not run through make), each
measured by ``scripts/clock_tree_check.tcl`` and by a copy of it that sets the clock wire to M5
(19 ohm/um) after reading the SDC. The check as committed reads the platform's clock wire estimate
of 51 ohm/um from the technology set-up; the clock routes on M4 to M7, so M5 is the closer
estimate until extraction decides. Timing repair did not run.

.. list-table::
   :header-rows: 1

   * - variant
     - why
     - insertion / skew at SS, TT, FF (ps), M5 wire
     - the same at 51 ohm/um
   * - A: stock tree builder from the port, LVT BUFx8 to BUFx16f, ICGx4 gates, SRAM clock pins
       taken off before the tree and given their own buffers after
     - the closing notes' stock-builder figure
     - 443.5/152.2, 358.8/132.6, 314.2/123.1
     - 634.1/262.7, 552.5/243.8, 511.9/237.6
   * - B: A with SLVT clock buffers
     - SLVT buffers are faster; the SLVT share is far below 32%
     - 393.2/133.1, 328.6/120.8, 298.1/117.1
     - 569.5/234.1, 510.1/222.6, 487.5/223.1
   * - C (kept in flow/decon/clock.tcl): B with the builder's clock net repair and a repeater at the
       pin
     - the port's BUFx4 driver took 82 to 98 ps to the first tree buffers with a 200 ps slew
     - 365.3/125.6, 307.3/114.6, 279.5/111.5
     - 508.8/220.5, 452.9/209.7, 431.3/210.6

Four more builds were worse and are not kept: A at 51 ohm/um (664.5/284.1 at SS), C with 1,779
padding buffers on early leaves (skew 114.2, 91.4, 82.5 but 406.4 ps of insertion at SS), C with
late leaves raised a level (408.3/170.6) and a wire-length repair after the tree (468.7/179.4).

With variant C the port reaches the builder's first buffers in 83 to 87 ps, inside the trunk's
120 ps, and an ICGx4 takes 31 ps against 72 for the ICGx1 of R005. The latest sinks are the
ungated registers and SRAMs of the forward transpose in the northwest (340 to 365 ps), behind a
balancing buffer and a 63 fF leaf net with a 202 ps far-end slew; the earliest are the overlap-add
branch (281 ps). The skew figure is the latest late-derated arrival less the earliest
early-derated one, so at about 350 ps of insertion the 5% derates alone take about 40 ps of the
80 ps limit, and the late arrivals must fall within about 36 ps of each other; they spread about
85 ps here.

Result: no tree meets the limits (350 ps and 80 ps at every corner). The remaining miss is the
builder's imbalance between the northwest and the overlap-add branch; the plan's designed trunk
from the corner to the sinks' centroid is the next step, and the technology set-up's clock wire
estimate is to be settled against the first extraction.
