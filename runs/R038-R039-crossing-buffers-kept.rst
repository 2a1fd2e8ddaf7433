R038 and R039: crossing buffers kept through the setup repairs
==============================================================

Commit 2cf7b8a was run on both grades in the checkout of R036 and R037, which make rebuilt from
global placement on, since flow/lib/common.tcl had changed: R038 for decon and R039 for decon_e4,
side by side at eight threads each, through ``make flow-grt`` and then ``make flow-final`` with the
correlation and RC checks. They are not release runs, and sign-off was not run on them.

Every crossing buffer stayed, and the tree stage's hold repair ran through.

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R035 (decon, 3cb0105)
     - R038 (decon)
     - R034 (decon_e4, 3cb0105)
     - R039 (decon_e4)
   * - placement (75)
     - +66.0
     - +62.1
     - +49.1
     - +49.2
   * - stitching (35)
     - +48.8
     - +26.5
     - +41.7
     - +31.0
   * - clock tree (55)
     - +43.8
     - +54.8
     - +44.0
     - +52.8
   * - global route (50)
     - +36.4
     - +47.2
     - +49.1
     - +48.4

The tree stage's worst paths are now the Newton step's multiplicand on decon (+54.7 ps from
``u_filter.denominator[25]_reg``) and the window's weight product on the grade (+52.8 ps), and
global route's are a twiddle8 adder of the inverse engine on decon (+47.1 ps) and the window's
weight product on the grade.

R038 reached its final layout with 0 router violations, setup +18.9 ps at SS and hold +5.5 ps at
FF after an ECO of two rounds (1,837 s), against R035's +37.1 and +5.2 ps. Its correlation check:

    PASS global route against extraction: worst +4.59% at u_window.sample_high_4[18]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    FAIL slack lost from cts to extraction: worst 61.48 ps at u_filter.result_re[1]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)

Global route against extraction passes again with the fit made from R035 (mean difference 0.69%).
``g_two.u_fft_fwd.tag_delay[3][2]_reg/D`` is no longer over the margin. The 16 endpoints over it
are all ``u_filter.result_re`` registers behind the synchronised reset (from +170.9 ps at the tree
stage to +109.4 ps extracted); their paths were not read before this record was written. The RC
drift check of R038 and every stage of R039 after detailed routing were still running when the
work landed, and sign-off was not run on either, so the worst setup of +18.9 ps was not read
either.
