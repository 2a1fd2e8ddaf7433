R044 and R045: release 2.1
==========================

One ``make signoff SIGNOFF_FLAGS=--record`` (R044, decon) beside one ``make signoff-e4
SIGNOFF_FLAGS=--record`` (R045, decon_e4) from a clean checkout of commit 58df317 beside the lock
folder, with build/ on an empty folder, and then ``signoff run --release`` on each build with its
own output folder. It is the first layout of the datapath scaling for every legal lens (commits
1e753a5 and 58df317) and the first whole run from a clean checkout with the flow of 3cb0105 to
2cf7b8a (crossing buffers kept through the setup repairs, slew-sized repair buffers, scan_en's
tree rebuilt at the tree stage, the trunk rule on M5 and M6). R044 took 2 h 40 min and R045 3 h 0
min on 15 cores, beside each other and a CI run at nice 10 for the first 74 minutes.

Both gave SIGNOFF PASS with 28 checks (frozen, antenna, rebuilt, levels, faults and record N/A),
and ``--release`` gave SIGNOFF PASS with 29 checks on each. Three of the project's own checks
missed, and signoff/pending on main lists each with its figure.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R044 (decon)
     - R045 (decon_e4)
   * - setup at SS, hold at FF (sign-off)
     - no negative slack
     - +46.1, +6.0 ps
     - +26.5, +5.6 ps
   * - clock pin slew at TT
     - 60 ps
     - 53.4 ps
     - 27.5 ps
   * - IR drop VDD, VSS
     - 2.5%
     - 1.84%, 2.09%
     - 1.60%, 0.84%
   * - power on the workload
     - --
     - 87.2 mW
     - 117.9 mW
   * - clk_core insertion, skew at SS (extracted, without derates)
     - 350, 80 ps
     - 295.2, 59.8 ps
     - 301.0, 56.5 ps
   * - global route against extraction
     - 5% on 2,000 endpoints
     - 0 over, worst +4.20%
     - 0 over, worst +4.19%
   * - slack lost from the tree stage
     - 55 ps
     - 39.89 ps
     - 60.52 ps (missed, 14 endpoints)
   * - per-layer RC drift
     - 5%
     - trunk M6 capacitance +10.08% (missed)
     - every figure within 5%
   * - utilization at the floorplan
     - 54%, 1.5 points
     - 55.69% (missed)
     - 55.46%
   * - synthesised cells, placed cells
     - --
     - 102,932, 106,111
     - 119,112, 123,949
   * - SLVT share
     - 32%
     - 5.06%
     - 5.87%

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R040 (decon, earlier RTL)
     - R044
     - R041 (decon_e4, earlier RTL)
     - R045
   * - placement (75)
     - +62.1
     - +70.0
     - +49.2
     - +60.8
   * - stitching (35)
     - +26.5
     - +63.6
     - +31.0
     - +24.0
   * - tree stage (55)
     - +54.8
     - +54.1, hold +8.5
     - +52.8
     - +55.0, hold +8.5
   * - global route (50)
     - +47.2
     - +49.7, hold +10.0
     - +48.4
     - +40.6, hold +10.1
   * - final (extracted)
     - --
     - +46.1, hold +6.0
     - --
     - +26.5, hold +5.6

Detailed route ended with no violation on both (2,605 s and 3,068 s). R044's ECO took two rounds
(1,428 s; the first stopped after 478 s on g_two.u_fft_inv.scaled_im[7]_reg/SE and routed 12 nets
again), R045's one (1,272 s). The paths that stop each stage were not read.

Own checks
----------

decon passed its clock tree (func and shift at SS, TT and FF), SLVT, scan (17 chains, 828 shift
cycles, 0 failed), four-state, bumps and correlation checks:

::

    PASS global route against extraction: worst +4.20% at u_filter.gain_im_carry[11]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 39.89 ps at u_filter.offset_re_sum[16]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)

It missed two, so ``make signoff`` ended with an error:

::

    FAIL utilization: 55.69% against 54% (1.5 points allowed)
    FAIL clock_trunk M6 capacitance: committed 1.1069E-01, refitted 1.2185E-01, +10.08% (limit 5%)

The utilization follows the RTL: synthesis gave 20,649.3 um^2 of cells against 20,014.9 on the
earlier RTL (663 more flops: the exponents of both transposes, the bound pipeline, the block scale
of the inverse engine and the wider tags), inside the outline that RTL freeze fixed. The trunk's M6
capacitance moved with the trunk's own wire, which the router lays afresh in each layout; every
other layer, net type and via stayed within 2.05% of the fit made from R035.

The grade passed every own check but the tree-stage loss, which its pending row lists:

::

    PASS global route against extraction: worst +4.19% at u_window.weight_low_2[22]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    FAIL slack lost from cts to extraction: worst 60.52 ps at g_four.u_cg_fft_inv_col.u_icg_tap68/ENA against the cts margin of 55 ps, 0 missing (at most 20)

All 14 endpoints over 55 ps are enables of the inverse column engine's gate copies from
u_rst_sync_core.stage_out_reg/QN: +107.5 ps at the tree stage and +47.0 to +49.4 ps extracted. No
OTF write data or adder across the macros is among them, where R033 and R034 had missed. The
grade's RC drift check passed against the fit made from R034, its first pass after four attempts.

Not done
--------

``make margin-figures`` was not run, so the stage losses in the README stay R026's. The stage
paths were not read, and no fit was made again from R044.
