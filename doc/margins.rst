Stage margins
=============

Every stage of the flow repairs against the parasitics that it can see, and leaves a setup and a
hold margin for what the later stages will add. The margins stand in ``flow/decon/setup.tcl`` as
``margin(stage)`` and ``hold_margin(stage)``, in ps, and each stage reports its worst slack against
its margin in ``STAGE.timing.txt``.

A stage's margin must cover the slack that its critical endpoints lose to extraction. That loss is
measured by ``make margin-figures`` on a run's stage databases against its extracted routed design,
over the 2,000 setup endpoints with the least extracted slack at SS (hold at FF), and counted over
the endpoints that the stage saw within 25 ps of its own worst slack. Those are the endpoints that
the stage's repair leaves at its margin. An endpoint with more slack at the stage carries its own
loss, and the specification's target on the tree stage, which counts every one of the 2,000, is
reported in Timing correlation.

The margins are those that run R017 measured with the RC fitted to this block's extraction. The
figures below come from run R046 (release 2.2, commit 2fb5039), the latest whole run, and from run
R026, which added the trunk rule's fit at global route, x2 drivers on long nets, fanout trees and
tap-ordered chains. Each is measured against its own final extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin
     - hold margin
     - reason
     - measured loss (R046)
     - measured loss (R026)
   * - synthesis
     - 100
     - --
     - the mapper sees no wire, so its logic target of 655 ps (the period less uncertainty, flop
       and derate budgets and this margin) leaves room for the placed wire
     - not measured; placement's repair closes what synthesis leaves
     - not measured
   * - global placement
     - 75
     - --
     - reports only, against placement's margin
     - as placement
     - as placement
   * - placement
     - 75
     - --
     - the tree's insertion and skew, the scan chains and the routed wire are still to come (R017:
       71.6 ps)
     - 45.8 ps over 298 endpoints
     - 45.2 ps over 440 endpoints
   * - scan stitching
     - 35
     - --
     - reports only, since the chains' wire joins the netlist before the tree stage repairs again
     - 33.8 ps over 187 endpoints
     - 33.9 ps over 153 endpoints
   * - clock tree
     - 55
     - 10
     - global route's wire, its detours and coupling, and the routed wire are still to come (R017:
       53.4 ps)
     - setup 28.1 ps over 361 endpoints; hold 13.2 ps at most
     - setup 26.3 ps over 457 endpoints; hold 15.2 ps at most
   * - global route
     - 50
     - 10
     - the routed wire and its coupling are still to come (R017: 46.1 ps)
     - setup 16.8 ps over 387 endpoints; hold 10.5 ps at most
     - setup 16.0 ps over 538 endpoints; hold 18.8 ps at most
   * - detailed route and ECO
     - 0
     - 5
     - sign-off judges the extracted routed design itself, and the ECO repairs hold on it
     - hold +6.5 ps at FF after the ECO
     - hold +5.0 ps at FF after the ECO

Every setup margin covers its measured loss in R026 and in R046; stitching's, the closest, by 1.2 ps
in R046. R024, before the x2 drivers on long nets, the fanout trees and the tap-ordered chains, lost
57.0, 16.9, 47.3 and 32.4 ps at placement, stitching, the tree and global route. Stitching reached its margin in R026 (+47.2 ps against 35), and the other
stages ended short of theirs at the paths below, each the worst path that the stage's repair left
after its last pass. The design ended at +34.4 ps after the ECO.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (R026), margin
     - path that stops the stage
     - why
   * - placement
     - +62.5, 75
     - ``a_tiles[1]_reg`` to ``u_fwd_transpose.u_bank0.u_macro/addr_in[7]``
     - the tile phase fans out through 19 stages, two levels of an enable's fanout tree among them,
       to a macro address input that carries the macro's setup
   * - clock tree
     - +54.0, 55
     - ``u_filter.denominator[25]_reg`` to ``u_filter.u_newton.reduce[1].adder[1].third[39]_reg``
     - the Newton step's carry-save reduction of the denominator product
   * - global route
     - +49.8, 50
     - ``u_window.weight_column_1[9]_reg`` to ``u_window.weight_high_2[22]_reg``
     - the window's weight product, a multiplier stage

With the repair's buffers sized for slew, nets of more than 40 loads on balanced trees and the
crossing buffers of placement (runs R034 and R035, commit 3cb0105), the stages ended as below. The
grade's stitching stage, which R033 left at +6.9 ps behind a BUFx2 on 19 loads, reached its margin.

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R034 (decon_e4)
     - R035 (decon)
   * - placement (75)
     - +49.1: ``u_twiddle8.index[1]_reg`` to ``u_twiddle8.saved_sum_re[14]_reg`` in the inverse row
       engine, an index decode through three fanout trees of 16 to 20 loads and then eight levels
       of the adder's XOR tree
     - +66.0: the port path from ``rst_out_n`` to ``m_axis_tvalid`` under its port budgets; the worst
       register path is the filter's product sum at +68.4
   * - stitching (35)
     - +41.7: ``u_filter.denominator[18]_reg`` to the Newton step's multiplicand, an x1 flop on
       11.5 fF at 150 ps of slew
     - +48.8: the filter's gain into its product carry
   * - clock tree (55)
     - +44.0: ``g_four.u_stage_b.phase[0]_reg`` to ``u_inv_transpose.u_bank1.u_macro/addr_in[7]``,
       through an x2 buffer on 17 loads (112 ps of slew) and a hold buffer ahead of the macro's setup
     - +43.8: the synchronised reset into ``u_cg_filter.u_icg_stray4/ENA``, whose clock arrives
       131 ps before the launch flop's (the reset path below)
   * - global route (50)
     - +49.1: the window's weight product, ``u_window.weight_3[3]_reg`` to
       ``u_window.sample_low_4[19]_reg``
     - +36.4: the window's weight product, ``u_window.weight_row_1[13]_reg`` to
       ``u_window.weight_high_2[22]_reg``, behind an INVx1 on 10 loads (166 ps of slew) and 79 ps
       of skew between the launch and capture taps

In release 2.1's first runs (R036, R037) stitching ended at +26.5 ps on decon, at an x1 flop whose
QN drives 7 loads and its chain link (13.9 fF, 177 ps of slew), and at +31.0 ps on the grade. The
stitching stage only reports, and the tree stage repairs these paths. The stage losses of these
runs were not measured with ``make margin-figures``.

Release 2.1 (R044 and R045, commit 58df317, with the datapath's new scaling) ended its stages as
below. The paths that stop them were not read, and the losses were not measured again.

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R044 (decon)
     - R045 (decon_e4)
   * - placement (75)
     - +70.0
     - +60.8
   * - stitching (35)
     - +63.6
     - +24.0
   * - clock tree (55)
     - +54.1, hold +8.5
     - +55.0, hold +8.5
   * - global route (50)
     - +49.7, hold +10.0
     - +40.6, hold +10.1
   * - final, extracted
     - +46.1, hold +6.0
     - +26.5, hold +5.6

Release 2.2 (R046 and R047, commit 2fb5039, with the offset-code arithmetic) ended its stages as
below. The endpoints that stop decon's stages are read from R046's ``make margin-figures`` tables;
the grade's were not read, and its losses were not measured.

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R046 (decon)
     - R047 (decon_e4)
   * - placement (75)
     - +72.7: the port path from ``rst_out_n`` to ``m_axis_tvalid`` under its budget; the worst
       register path is the window's weight product, ``u_window.weight_column_1[1]_reg`` to
       ``weight_low_2[15]_reg``, at +74.1
     - +49.5
   * - stitching (35)
     - +59.1: the forward engine's twiddle multiply, ``u_twiddle8.index[0]_reg`` to
       ``saved_sum_re[13]_reg``
     - +10.0
   * - clock tree (55)
     - +53.8, hold +6.2: the window's weight product, ``weight_column_1[1]_reg`` to
       ``weight_low_2[21]_reg``
     - +53.0, hold +9.1
   * - global route (50)
     - +48.6, hold +10.0: the forward engine's twiddle multiply, ``index[0]_reg`` to
       ``saved_sum_im[25]_reg``
     - +46.6, hold +9.8
   * - final, extracted
     - +43.0, hold +6.5: the filter's product, ``u_filter.gain_im[3]_reg`` to
       ``product_im_carry[15]_reg``
     - +22.0, hold +5.5

Release 2.3's grade (R050, commit 08c7282, without the pad after the filter) ended placement at
+61.0 ps, stitching at +31.4, the tree stage at +55.3 (hold +8.7), global route at +48.2 (hold
+10.0) and the ECO at +27.7 (hold +6.0) on the flow's extraction; sign-off read +27.7 and +6.0 ps.
Its stage paths were not read and its losses were not measured. decon's run from the same commit
(R049) repeated R046's figures at every stage up to global route and was stopped in routing.

The hold margins of the tree and global route stages do not cover their largest losses (up to
18.8 ps in R026), since the ECO repairs hold on the extraction itself. In R024 and R025 the ECO's own
5 ps hold margin was not reached (+1.5 ps). Its hold repair judged a split clock leaf by the leaf's
extraction from before the split, with the wire to the loads that it had lost. Once routed, the near
half of the leaf clocked its flops 5.1 ps earlier, with 2.2 ps less clock-to-output delay, and in
R025 a scan path from u_ola.line_data[1][48]_reg to u_ola.segment_address[0][3]_reg that the repair
saw at +8.8 ps ended at +1.5 ps. No path was refused and the repair did not stop early: it ended at
+5.1 ps in its own view. The ECO now repairs hold once more on the extraction of its routed result
when that misses the margin. Rerun from R025's route.odb and route.spef, it added three hold buffers
there and ended at +5.5 ps at FF. In R026, with the chains ordered by clock tap, the first round's
extraction gave +5.0 ps, so no second round was needed.

With the kit's RC (R019) the stage losses were smaller, but the tree stage read long nets with many
loads at a third of their routed delay, and the slack that the 2,000 worst endpoints lost from the
tree stage reached 102.45 ps. The target on that loss, which counts every one of the 2,000 and not
only the critical ones, is reported in Timing correlation.

Reset into the clock gate enables
---------------------------------

The grade's worst setup path at sign-off in release 2.0 (R033, +33.2 ps) runs from
``u_rst_sync_core.stage_out_reg`` through 19 cells, 11 of them buffers of the flow, into
``u_cg_ola.u_icg_tap137/ENA``. The launch flop's clock arrives at 301.9 ps and the gate's at
180.4 ps, since every gate or gate copy stands at a leaf point of the tree, so the check loses
121.5 ps to the early gate clock, of which common-path pessimism removal gives back 22.3 ps. The
synchronised reset reaches 1,852 loads through 114 buffers, and every one of the 160 ENA pins (the
12 gates of the RTL and their copies) has a path from it.

The path does not use the enable's reset term (``advance || reset_active``), which reaches the same
pin at +139.0 ps. It enters through the output FIFO's ``has_room`` (``room && !clear_core``, where
``clear_core`` holds ``!rst_core_n``) into stage C's start and ``c_advance``. With every path from
the reset flop removed in a scratch session, as a measurement only, clk_core's worst slack moves
from +33.21 to +33.40 ps, at ``u_filter.product_re_sum[23]_reg/D``. A reset registered near the
taps would replace the direct term, which is not the limit, and would hold the gates open one edge
after the reset ends, when the filter and column engines have no advance. The design is therefore
kept as it is. The path belongs to the plan's clock structure, and the limit of a faster grade is
the filter's product sum, 0.19 ps behind it. Read from the RTL, the route through ``has_room``
cannot decide the enable on a reset edge, because the direct term holds it at 1 on assertion and
stage C flushes on release. No proof or bench assertion covers that reading, so the path is timed
as it stands.
