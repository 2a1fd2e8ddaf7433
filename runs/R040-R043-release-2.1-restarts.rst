R040 to R043: release 2.1's runs before the datapath change, and its first runs after it
=========================================================================================

R040 (decon) and R041 (decon_e4) were started as release 2.1 from a clean checkout of commit
21c93f7 beside the lock folder, with build/ on an empty folder, ``make signoff
SIGNOFF_FLAGS=--record`` beside ``make signoff-e4 SIGNOFF_FLAGS=--record``. Every stage repeated
R038's and R039's figures to the 0.1 ps, which shows the flow of 2cf7b8a rebuilding its layout
exactly from a clean checkout:

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R038, R040 (decon)
     - R039, R041 (decon_e4)
   * - placement (75)
     - +62.1, +62.1
     - +49.2, +49.2
   * - stitching (35)
     - +26.5, +26.5
     - +31.0, +31.0
   * - tree stage (55)
     - +54.8, +54.8
     - +52.8, +52.8
   * - global route (50)
     - +47.2, +47.2
     - +48.4, +48.4

Both were stopped in detailed routing when the datapath's scaling changed (commit 1e753a5), so that
release 2.1 carries it, and their cores went to the runs of the new RTL.

R042 and R043 started the same way from commit 1e753a5. R042's placement ended at -59.2 ps with 7
endpoints under zero, every one a bit of the forward transpose's new bound register:

::

    Startpoint: u_fwd_transpose.g_exponent.total_position[3]_reg
    Endpoint: u_fwd_transpose.g_exponent.bound[22]_reg
                             950.2   data arrival time
                             890.9   data required time
                             -59.2   slack (VIOLATED)

One cycle held the 16:1 select of W[bitrev(j)] from the frame's position, the two magnitudes and
their sum, and the bound's four operands, 37 cells deep. The next worst endpoints, in the window's
weight product and the filter, ended between -1.9 and -0.1 ps, where R040 had +62.1 ps at this
stage. Commit 58df317 takes the offset bound beside the L1 total, one stage earlier, and adds a
register on L1 + OB ahead of the bound; the exponent reaches its bank two cycles later, long before
the frame is read. Both runs were stopped (R043 in placement), and release 2.1 started again from
58df317 as R044 and R045.

Nothing of R040 to R043 went through sign-off.
