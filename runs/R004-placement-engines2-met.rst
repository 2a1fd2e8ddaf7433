R004 Placement at ENGINES = 2 after the FIFO change
===================================================

``make flow-ci flow-place early check-floorplan picture`` at commit fe6301b, 8 threads, 15.5 minutes
(global placement 8.4 minutes). Core 245.8 x 153.9 um at 53.9% utilisation; 100,464 instances, of
which 12 macros, 5,464 taps and 94,988 cells (148 SLVT after repair, 0.2%).

::

    ss worst setup slack 44.9 ps
    ss total negative setup slack 0.0 ps
    setup endpoints under zero 0
    Startpoint: u_filter.gain_re[5]_reg ... 44.9   slack (MET)

Setup at SS, with 5% derates, 28 ps of uncertainty, scan flops and clock gates in, ideal clocks and
placement parasitics, meets the period with 44.9 ps to spare; repair aimed at the 45 ps placement
margin. Global placement alone had read -15.5 ps on 14 endpoints before repair. Hold is not judged
before the clock tree.

signoff's early run on the globally placed database passed lock, placement (taps), constrained and
sdc; exceptions stays open on the two scan_out bounds of the func SDC, which match a path only once
the chains are stitched (signoff/pending). The floorplan check passed every rule and skipped the
scan rule, since the chains are not stitched yet. doc/layout.png is this database.

signoff's crossings check on the placed netlist (``--only crossings,structure -D stage=place``)
passed: the two Gray pointers through two-flop synchronisers, the FIFO words as qualified data, and
the reset synchronisers. structure failed only on the 17 scan_in inputs that nothing reads and the 17
scan_out outputs tied low, which the chain stitching connects.
