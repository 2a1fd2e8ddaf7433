R036 and R037: release 2.1's first runs, stopped at the tree stage
==================================================================

Release 2.1 was started twice from a clean checkout beside the lock folder, with build/ on an
empty folder, ``make signoff SIGNOFF_FLAGS=--record`` (R036, decon) beside ``make signoff-e4
SIGNOFF_FLAGS=--record`` (R037, decon_e4). Neither reached sign-off, so neither is a release.

The first start, on commit b99b7da, was stopped during the tree stage. CI on the same commit had
failed the flow's supply check at stitching:

    FAIL supply pin macro_crossing16827/VDD is unconnected

Placement now made its crossing buffers don't-touch in the database, and ``global_connect``
passes over don't-touch cells, so all 857 of decon's crossing buffers had no supply. Commit
f5b53be connected them before making them don't-touch, and CI passed on it (1,419 s with an empty
HOME, beside both runs).

The second start, on f5b53be, kept every crossing buffer through placement (857 of 857 on decon,
861 of 861 on the grade), and ``g_two.u_fft_fwd.tag_delay[3][2]_reg/D`` and
``u_twiddle4.sum_im[15]_reg/D``, the nets that missed in R034 and R035, each had one. Both runs then
stopped in the tree stage's hold repair:

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_105091_/Y'.      (decon)
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_126385_/Y'.      (decon_e4)

The hold repair puts its buffer ahead of a net's loads and leaves don't-touch loads out, so it
stops on a net whose only loads are crossing buffers. Commit 2cf7b8a makes the crossing buffers
don't-touch only through each setup repair (``repair_setup`` in flow/lib/common.tcl), the one step
that removes buffers.

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R036 (decon)
     - R037 (decon_e4)
   * - placement (75)
     - +62.1
     - +49.2
   * - stitching (35)
     - +26.5
     - +31.0
   * - tree stage
     - stopped in the hold repair (RSZ-3009)
     - stopped in the hold repair (RSZ-3009)

Stitching ended below its margin on both grades. decon's worst path there starts at
``u_filter.otf_im[2][5]_reg``, an x1 flop whose QN drives 7 loads and its chain link, 13.9 fF at
177 ps of slew (131.5 ps from clock to output). The grade's starts at a twiddle8 index register
and passes three fanout trees of 15 to 19 loads ahead of the adder. The tree stage repairs both.
