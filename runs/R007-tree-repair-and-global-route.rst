R007 Clock tree repair, global route and a first detailed route
===============================================================

The stages after placement on the stitched database of R005, with the kept tree of R006, run
stage by stage with the make environment (``flow/lib/cts.tcl``, ``grt.tcl``, ``route.tcl``), not
through make, 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - cell area (um^2)
     - other
   * - clock tree and repair (margin 25 ps)
     - +26.4 / 0.0
     - +3.7, no endpoint under zero
     - 99,969
     - 12,996
     - clk_core 239 to 364 ps at SS, skew 124 ps
   * - global route (margin 15 ps)
     - +11.4 / 0.0
     - +10.0, no endpoint under zero
     - 100,388
     - 13,031
     - overflow 0 on every layer (16.2% of resources used), 614,363 um of wire, no antenna net
   * - detailed route
     - --
     - --
     - --
     - --
     - stopped: DRT-0255

::

    [WARNING DRT-0418] Term u_ola.u_quarter.u_macro/we_in has no pins on routing grid
    Failed to find a path between pin u_ola.u_quarter.u_macro/rd_out[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_ola.quarter_read_data\[15:0\]\[0\] in worker of routeBox ( 239400 7980 ) ( 243390 11970 ).
    Error: route.tcl, 12 DRT-0255

Setup and hold hold after the tree and after global route at these estimates, with the tree still
outside its insertion and skew limits (363.5 ps and 124.5 ps at SS after repair, 379.5 ps and
129.4 ps after global route); global route ends 3.6 ps inside its 15 ps margin, since hold buffers
and legalisation after the setup repair cost that much. The worst setup path after global route,
``u_window.weight_column_1[1]_reg`` to ``u_window.weight_low_2[21]_reg``, launches at 321 ps of
clock latency and captures at 275 ps, so the tree's skew costs it about 46 ps. Hold took 3,657
buffers at the tree and 322 more after global route, mostly on scan shift paths. 39 pins of one
buffered net (82 loads) are over the 320 ps slew limit at SS after global route.

Detailed routing stopped on pin access: DRT-0418 names 621 pins with no pin on the routing grid,
all on the macros of the south row (139 on each line store, 65 on the quarter store), none on the
north row. The south macros are flipped (MX or R180) at y = 2.16 um, which puts their 24 nm M4
pins halfway between the M4 tracks (pitch 0.048 um, offset 0.012 um). In a copy of the database
with the five south macros moved up by 24 nm, the router's access points changed from 1,101 planar
and 621 via to 1,722 planar, and detailed routing finished with no violation in 22.5 minutes
(23,448, 2,661, 1,502, 22, 2, 2 and 0 violations over seven iterations; 468,011 um of wire). It then
stopped at fill (``[ERROR DPL-0050] No fillers found for SLVTN.``), so nothing was saved; route.tcl
now places the SLVT twin of each filler beside SLVT cells (checked on the globally routed
database only). The macro grid's vias in that copy were not checked.

Next: place the flipped macros of the floorplan so that their pins land on the M4 tracks, rebuild
from the floorplan, and route again through make; then fill, GDS, the final netlist and the whole
sign-off run. No GDS, final netlist or whole sign-off run exists yet.
