R005 Scan stitching and a first clock tree
==========================================

``flow/lib/stitch.tcl`` and ``flow/lib/cts.tcl`` with ``flow/decon/clock.tcl`` on the placed
database of R004, 8 threads. The stitch stage was run by hand with the make environment, not
through make; the tree was built three ways, with the M5 clock wire setting while building, and
measured with placement parasitics. The measurement read the SDC again, and with it the platform's
clock wire estimate (51 ohm/um, R006 found), so the figures below are at that estimate. The run was
stopped before timing repair, so no database of the tree was kept.

Stitching. 16 chains on clk_core (15 of 675 flops and one of 667) and one of 69 flops on clk_out,
ordered by location; every chain inverts once between scan_in and scan_out. The 16 synchroniser
first stages are left out of the chains, with SI tied low, since tying SI to D made a timed path
around the crossing bounds (-335 ps). Setup at SS after stitching:

::

    ss worst setup slack 0.1 ps
    setup endpoints under zero 0

The chain wires loaded ``u_filter.otf_re[0][36]_reg`` with 16.6 fF and a 210 ps slew; the stage runs
repair_design but leaves repair_timing to the clock tree stage.

Clock tree. clk_core from the southwest corner, own trunk of four BUFx16f, then the tree builder
on the trunk's tap nets:

::

    Clock clk_core  rise -> rise
     334.58         network latency u_tables.spectrum[289]_reg/CLK
             617.67 network latency u_ola.u_quarter.u_macro/clk
             283.09 skew

.. list-table::
   :header-rows: 1

   * - variant
     - clk_core insertion at SS (ps)
     - skew at SS (ps)
   * - own trunk, tree on the tap nets only (kept in clock.tcl)
     - 612
     - 281
   * - own trunk, tree builder free to buffer again
     - 723
     - 250
   * - trunk taps every 100 um, ICGx4, a buffer per SRAM
     - 651
     - 326

TT read 513 ps with 257 ps of skew and FF 461 ps with 249 ps. clk_out: 24 ps of skew. The limits
are 350 ps and 80 ps at every corner, so the tree misses both by far. Where the time goes on the
path to u_ola.u_quarter: 151 ps of trunk (limit 120), about 72 ps in the ICGx1 gate, three to
four levels of gated tree and five to six of ungated tree, and the SRAM clock pins, which load
about 25 fF each and cost up to 175 ps on a leaf shared with flops.

``scripts/clock_tree_check.tcl`` failed this tree at all three corners, as it should; with its
limits loosened to 700 and 300 ps it passed.

Next: a stronger port driver and two trunk stages, shallower gated trees with larger gates, and
SRAM clock buffers placed legally beside their pins; then timing repair, global route and the rest.
Global route, detailed route, fill and GDS have not run on this design.
