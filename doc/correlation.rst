Timing correlation
==================

decon is timed with three kinds of parasitics on its way to sign-off. Up to the clock tree stage,
placement estimates give each net a Steiner tree with one resistance and capacitance per um for its
net type (``set_wire_rc``). At global route, ``estimate_parasitics -global_routing`` turns each
net's global-route segments, gcell centre to gcell centre, into resistors and capacitors with the
figures of the segment's layer (``set_layer_rc``), adds a wire on the pin's layer from every pin to
its gcell centre, and a via resistance at every change of layer. After detailed routing, OpenRCX
extracts the routed wires with the kit's rules, and sign-off times that extraction.

The specification holds the estimates to extraction in two targets, both measured by
``make check-timing-correlation`` at SS on the 2,000 setup endpoints with the least extracted slack:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured as
   * - global route against extraction
     - 5%
     - arrival time at the endpoint (launch clock included) of its worst path, global-route estimate
       against extraction, on the path kind that is worst at extraction
   * - slack lost from CTS to sign-off
     - the CTS-stage margin
     - slack at the clock tree stage, placement estimate with the tree's M5 wire, less the extracted
       slack, for each endpoint

Per-layer RC
------------

The fit to this block's extraction is ``flow/decon/layer_rc.tcl`` (the four-engine grade has its
own, ``layer_rc_e4.tcl``, made again from run R034), which
``scripts/fit_layer_rc.tcl`` writes from a routed database. The technology set-up reads it from
commit ce90665 on, together with the fanout and wire length limits of placement (run R024, below).
Release 1.1 (run R023) still took the kit's ``set_layer_rc`` and ``set_wire_rc`` figures, because
with the fit alone the whole flow ended 32 ps short at extraction (run R016). The fit extracts the database with the
kit's rules, one resistor for each wire shape and each via, and sums resistance, capacitance and
length for each layer and each net type. A segment's capacitance includes its coupling capacitance
whole, since timing grounds coupling capacitance. The signal and clock wire figures are those of
all routed wire of their nets, vias excluded, and the vias keep one resistance per cut layer. M1
holds only pins and keeps the kit's figure, and so do M7 and V6, which carry too little wire (446 um
and 108 vias in R011) for a figure that holds from run to run.

The committed fit comes from the final database of run R025 (release 1.2), which replaced the fit
of run R011 when the trunk rule's figures were added. Every figure of R011's fit is within 3.7% of
R025's, and M5's capacitance moved most:

.. list-table::
   :header-rows: 1

   * - wire
     - kit R (ohm/um)
     - fitted R (ohm/um)
     - kit C (fF/um)
     - fitted C (fF/um)
     - routed length (um)
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.166
     - 155,722
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.151
     - 194,378
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.174
     - 109,297
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.141
     - 19,172
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.169
     - 36,584
   * - signal nets
     - 32.3
     - 26.2
     - 0.173
     - 0.162
     - 492,219
   * - clock nets
     - 51.4
     - 25.7
     - 0.145
     - 0.145
     - 23,241

The fitted resistances equal the extraction rules' own per-um figures for each layer, and the via
resistances (17.2 ohm for V1 to V3, 11.8 for V4 and V5) equal the kit's. The kit
overstates M2's resistance by 55% and the capacitance of M2 to M6 by 3 to 26%, which is most of the
global-route estimate's excess over extraction in R011. An earlier reading of the same
extraction in run R008 put M2 and M3 at 56.5 and 59.5 ohm/um, because OpenRCX merges wire shapes and
vias into one resistor up to 50 ohm and that reading divided each merged resistor by one shape's
length. The fit now extracts without merging.

``make check-layer-rc`` fits the final database of the current run again and compares every figure
with the committed file. A figure that moves by more than 5% fails the check, and the file is then
written again from that run (``make layer-rc`` with the run and commit in ``LAYER_RC_RUN``). Raising
every layer's resistance and capacitance by 5% at once moved the global-route arrival at the 2,000
endpoints of R011 by 2.0% at most (1.6% at the median), so figures within the limit keep the
estimate well inside the 5% target, and a larger drift is worth a new fit. Fitted again on the
routed database of run R016, made with the fit, every figure stayed within 2.5% of the committed
one (M5's capacitance moved most). The check fails on a copy of the committed fit whose M3
capacitance is raised by a tenth.

Global route against extraction
-------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - RC of the estimate
     - endpoints over 5%
     - worst
     - mean
   * - R011
     - kit
     - 1,674 of 2,000
     - +9.04%
     - +5.58%
   * - R011, its global-route database timed again
     - fitted
     - 3 of 2,000
     - +5.58%
     - +1.61%
   * - R016, the whole flow with the fit, against its own extraction before the ECO
     - fitted
     - 79 of 2,000
     - -15.82%
     - +1.66%
   * - R017, R016's tree database through global and detailed route with repeaters on wires over
       90 um, against its own extraction before the ECO
     - fitted
     - 0 of 2,000
     - +4.96%
     - +1.43%
   * - R020, the whole flow with the fit and repeaters at placement and global route
     - fitted
     - 57 of 2,000
     - +7.02%
     - +2.21%
   * - R023, release 1.1
     - kit
     - 1,997 of 2,000
     - +12.31%
     - +6.75%
   * - R024, the whole flow with the fit, repeaters and a fanout limit of 20 at placement
     - fitted
     - 65 of 2,000
     - +8.15%
     - +3.02%
   * - R024's global-route database timed again with the trunk rule's fit
     - fitted, trunk rule
     - 43 of 2,000
     - +6.22%
     - +1.53%
   * - R026, the whole flow with the trunk rule's fit, x2 drivers on long nets and fanout trees
     - fitted, trunk rule
     - 0 of 2,000
     - +3.96%
     - +1.14%

In R011 the estimate ran slower than extraction at every endpoint. At the worst endpoint of the
slack-loss table below, the global-route estimate put the launch clock at the register 35 ps after
extraction and the capture clock 37 ps after it, and the cell delays of the data path 27 ps above
extraction, with most load capacitances 3 to 25% high. With the fitted figures the launch and
capture clocks read 16 and 18 ps after extraction, cell delays 19 ps above it and wire delays 21 ps
below it, on average over 91 endpoints whose worst path starts at the same register at both stages.

In R016 the estimate is unbiased on average (mean signed difference +0.56%), and every endpoint over 5% lies on one net
tree: the synchronous reset from ``u_rst_sync_core`` into the 79 registers of
``g_two.u_row_buffer``, where the estimate is 5 to 16% fast. Its last buffer, ``place14231``
(BUFx10), drives about 100 loads over 163 um of global-route wire (188 um routed). At the same
total capacitance (90 against 87 fF), global route gives 24 ps from that buffer to
``_151956_/C`` and extraction 132 ps. The routed net reaches its far loads through 557 vias and
15.1 kohm in all, and its path to a far load is about five times the estimated resistance. Long
nets with many loads are the one case that neither estimate models, since the router joins their
pins in an order of its own rather than along a Steiner tree. In R017 the design rule repair at
global route put a repeater on every wire over 90 um, the length at which a wire's own delay on M2
and M3 passes a buffer's 20 ps. That repair added 95 buffers in 92 nets, and no endpoint was over
5%.

Global route's wire is not longer than the routed wire. The router's reported total (GRT-0018,
633,449 um in R011) adds one gcell, 0.57 um, to every segment. Measured from gcell centre to gcell
centre on its guides, global route had 473,365 um of wire against 484,729 um routed, 2.3% less:

.. list-table::
   :header-rows: 1

   * - routed length of the net (um)
     - nets
     - global route (um)
     - routed (um)
     - ratio
   * - under 1
     - 45,530
     - 27,155
     - 23,218
     - 1.17
   * - 1 to 2
     - 20,801
     - 29,582
     - 29,656
     - 1.00
   * - 2 to 5
     - 18,594
     - 55,043
     - 57,680
     - 0.95
   * - 5 to 20
     - 10,573
     - 97,093
     - 101,247
     - 0.96
   * - 20 to 50
     - 3,842
     - 124,485
     - 128,066
     - 0.97
   * - 50 and over
     - 1,958
     - 140,016
     - 144,862
     - 0.97

Only nets shorter than 1 um come out longer, from counting whole gcells, and 10,045 of them lie in
one gcell, where the estimate has only the wires from each pin to the gcell centre. The 165 nets on
the worst paths of 20 endpoints (the ten largest slack losses and the ten largest delay errors) had
1,854 um of global-route wire against 1,924 um routed, and R016 had 465,159 um against 476,543 um.
Global route used no overflowed edge and 17% of the resources with the layer adjustment of 0.25,
so that adjustment causes no detour. The stage now reports the length
from its guides with the per-layer figures (``grt.timing.txt``).

Slack lost from the clock tree to sign-off
------------------------------------------

The ten endpoints that lose the most slack from the clock tree stage to extraction in R011 all
start at ``a_tiles[1]_reg``, whose cone drives the enables of the filter, the inverse engine and the
output FIFO through chains of buffers with 36 to 68 loads each, spread over about 90 um. The loss,
split along each endpoint's worst path (ps; a positive figure is slack lost):

.. list-table::
   :header-rows: 1

   * - endpoint
     - loss
     - launch clock
     - capture clock
     - reconvergence
     - cell delay
     - cells resized
     - cells inserted
     - wire delay
   * - u_out_fifo.memory[17][55]_reg/D
     - 81.9
     - -24.2
     - 23.4
     - 1.8
     - -17.9
     - -10.7
     - 38.0
     - 71.2
   * - g_two.u_fft_inv.shift_delay[0][1]_reg/D
     - 78.3
     - -24.2
     - 23.9
     - 1.1
     - -30.0
     - 0.0
     - 0.0
     - 106.5
   * - u_out_fifo.memory[17][34]_reg/D
     - 76.7
     - -24.2
     - 22.4
     - 1.8
     - -18.5
     - -10.7
     - 38.0
     - 67.9
   * - u_out_fifo.memory[17][54]_reg/D
     - 74.9
     - -24.2
     - 22.7
     - 1.8
     - -19.0
     - -10.7
     - 38.0
     - 66.1
   * - u_filter.rounded_im[20]_reg/D
     - 74.4
     - -24.2
     - 18.6
     - 1.1
     - -28.9
     - 0.0
     - 0.0
     - 106.7
   * - u_filter.tie_mask[24]_reg/D
     - 73.5
     - -24.2
     - 18.6
     - 1.1
     - -29.8
     - 0.0
     - 0.0
     - 107.2
   * - u_filter.tie_mask[8]_reg/D
     - 73.4
     - -24.2
     - 18.6
     - 1.1
     - -30.0
     - 0.0
     - 0.0
     - 107.3
   * - u_out_fifo.memory[17][48]_reg/D
     - 73.2
     - -24.2
     - 22.6
     - 1.8
     - -19.7
     - -10.7
     - 38.0
     - 65.2
   * - u_filter.tie_mask[9]_reg/D
     - 72.8
     - -24.2
     - 18.5
     - 1.1
     - -30.0
     - 0.0
     - 0.0
     - 106.9
   * - u_filter.rounded_re[23]_reg/D
     - 72.7
     - -24.2
     - 18.4
     - 1.1
     - -29.8
     - 0.0
     - 0.0
     - 106.6

Cell delay counts cells of the same type at both stages, resized cells count their change, and
inserted cells their whole delay. The one inserted cell is ``wire20437``, a BUFx24 that the design
rule repair at global route put into a long net; resized is ``_151341_``, swapped to SLVT at global
route. No hold buffer or ECO cell lies on these paths.

The clock contributes nothing net: the tree's M5 estimate puts both registers 23 to 24 ps late, and
launch and capture cancel. Wire delay is the loss. On the same final database, with the same cells,
the placement estimate gives the net of ``place14249`` (68 loads) 22.7 ps from its driver to
``_124871_/A``, and extraction 70.1 ps, at almost the same total capacitance (48.2 against 48.5 fF).
The routed net reaches that load over about three times the Steiner tree's resistance, so the error
grows with the length and fanout of the net, as at global route, and no single figure per um
removes it. Timed again with the fitted signal figure, the loss at these endpoints rises to 105
ps. With the extracted resistance of the vias spread over the wire (60.5 ohm/um) it falls to 62 ps,
but other paths then read up to 156 ps too slow, so that figure was not taken.

In R016 the ten largest losses, 165 to 172 ps, are again on long nets with many loads: the reset
tree into ``g_two.u_row_buffer`` above, where wire delay accounts for 131 to 144 ps of each. These
endpoints had about 255 ps of slack at the clock tree stage and end with 84 to 92 ps, so they do
not limit the design, but the target counts them. Over the endpoints that the clock tree stage saw
within 50 ps of its own worst slack, the loss reached 94 ps (the transposes' ``bank_free`` flags,
which cross the die), and 46 ps within 25 ps.

Fanout limit at placement
-------------------------

Run R024 limited every net to 20 loads at placement. On R020's final database, timed once with the
placement estimate and once with its extraction, the routed wire delay of a path stage exceeded the
estimate by 5.5 ps on average for nets of 20 to 23 loads and by 10 ps from 24 loads on, up to 61.5 ps
(runs/R024-fanout-limit.rst). With the limit, the slack lost from the tree stage fell from 108.95 to
67.82 ps at worst and from 29.75 to 9.38 ps on average over the 2,000 endpoints, and the design
ended at +20.0 ps of setup, against +8.8 ps in R020.

Twenty endpoints still lost more than the 55 ps margin. They were the OTF write data from
``u_ingress.otf_zone[0]_reg`` and the overlap-add sums from ``u_ola.segment_bank[3][0]_reg``, with 57
to 100 ps of extracted slack. Their paths carried single loads at the end of long wires driven by x1
cells, whose capacitance extraction puts at 1.7 to 1.9 times the tree stage's (``_150754_``, 7.1
against 12.4 fF), so that both the wire and the next cell's slew are slower.

Clock estimate at global route
------------------------------

The trunk and the H-tree have the double-spacing rule, and the global-route estimate gives each
segment its layer's figure for default spacing, since it has no setting for a non-default rule. In
R024 every register's clock therefore arrived 29.2 ps later at global route than at extraction on
average (4.5 to 55 ps). ``clock_trunk_0`` runs 98 um on M4 and read 16.8 fF of wire at global route
against 10.0 fF extracted. Launch and capture clocks are both late, so slack hardly moves, but the
arrival that the 5% target compares carries the launch clock whole.

The fit now sums the wire of each non-default rule's nets apart (``set_ndr_rc`` lines of
flow/decon/layer_rc.tcl, for layers with at least 100 um of the rule's wire). On R025's extraction
the rule gives these figures:

.. list-table::
   :header-rows: 1

   * - layer
     - rule's C (fF/um)
     - layer's C (fF/um)
     - rule's routed length (um)
   * - M4
     - 0.117
     - 0.174
     - 433
   * - M5
     - 0.105
     - 0.141
     - 549
   * - M6
     - 0.108
     - 0.169
     - 107

After each global-route estimate, the flow scales the reduced model of every net of the rule (its
pi model and the Elmore delay to each load) by the ratio of the rule's resistance and wire
capacitance to the layer figures over the lengths of the net's route guides, and sets it on the
driver (``estimate_global_route_parasitics`` in flow/lib/common.tcl). The same procedure serves the
global-route stage and its correlation table. A whole SPEF written by ``estimate_parasitics
-spef_file`` and read back could not serve instead, since the reading alone moved the worst slack of
R025's global route from +49.1 to +57.2 ps. On R025's global-route database the trunk then read
11.6 fF, and the clock of the 10,812 clk_core registers arrived 6.7 ps after extraction on average
(-1.3 to 31.6 ps). The correlation tables carry each path's launch clock, and ``make
check-timing-correlation`` reports its mean and worst difference from extraction (R026: 6.2 and
27.8 ps at global route, 14.7 and 35.7 ps at the tree stage).

Long nets of x1 drivers
-----------------------

In R024 and R025 twenty endpoints lost more than the tree stage's 55 ps margin, all on paths with
single loads at the end of nets of 45 to 75 um driven by x1 cells. The net of ``_099449_`` (NOR2x1)
on the OTF write data spans 46 um between its pins and routed 67 um, 42 um of it on M6 and 19 um on
M5, with a stack of vias at each end. Extraction gave it 16.8 fF against 9.1 fF at the tree stage,
and its delay rose from 75.7 to 105.7 ps. No per-um figure covers such detours and layer changes, so
placement now gives every x1 driver of a net whose pins spread over more than 30 um
(``place(upsize_length)``) its x2 cell of the same function and threshold voltage, which halves the
delay that each extra fF costs. R026 upsized 815 drivers. Cells without an x2 (AOI21, OAI21 and
others) keep their x1.

Results
-------

With the trunk rule's fit, the x2 drivers, the fanout trees of placement (Flow library, Stages) and
the tap-ordered chains, run R026 met both targets on its final layout: 0 of the 2,000 endpoints over
5% (worst +3.96% at ``u_window.sample_low_4[20]_reg/D``), and at most 54.63 ps of slack lost from
the tree stage (``u_out_fifo.block_beat[1]_reg/D``) against the 55 ps margin. The loss keeps only
0.37 ps to its margin, so a later change of the flow can cross it again. The 2,000 endpoints of R026
run from +34.37 to +146.89 ps of extracted slack. Release 1.3 (run R027) repeated R026's layout and
gave the same figures in its own ``make check-timing-correlation``.

History
-------

Both targets stayed unmet after four attempts: the fit alone (R016), the fit with repeaters at
global route (R017) and at placement (R020), and the fit with the fanout limit (R024). The fifth
(R026) added the trunk rule's fit at global route and the x2 drivers on long nets. Release 1.1
(R023) has the kit's RC and neither limit, so its figures are R019's.

Four-engine grade
-----------------

The grade runs the same checks against its own fit and keys (``timing_correlation_e4``,
``layer_rc_e4``). Its first whole run, R030, met both correlation targets: 0 of 2,000 endpoints over
5% (worst +4.07%) and at most 46.89 ps of slack lost from the tree stage. Release 2.0's run, R033,
met the first (worst +3.37%) and missed the second: 67.21 ps lost at the write data of an OTF macro
(``u_filter.u_otf1.u_macro/wd_in[86]``), with 4 of the 2,000 endpoints over the 55 ps margin, three
of them on the OTF macros' write data, all ending at +46.9 ps or more. On that path the cells are
the same at both stages, and one NOR2x2 toward the macro saw 9.7 fF at the placement estimate and
18.5 fF routed (22 ps). That NOR2x2 stands east of OTF2 at x = 106 um and its loads in the channel
west of OTF1 at x = 57 to 62 um, so its net crosses OTF1 and OTF2, which obstruct M1 to M4, 25 um
north of their south ends, while the placement estimate runs straight across.

Nets across a macro
-------------------

A net whose loads lie beyond a macro cannot route straight, since the macro blocks M1 to M4: it
climbs over on M5 and M6 or goes round, with a via stack at each end, and the placement estimate
sees neither. Placement now gives such loads a BUFx6f at the driver (Flow library, Stages), so that
the crossing wire has a strong driver whose delay moves little with the detour. In the same runs
the repair's fanout buffers were sized for 60 ps of slew and nets of more than 40 loads became
balanced trees. R034 and R035 (runs/R034-R035-crossing-buffers-trunk-pair.rst) were the first runs
with these changes:

.. list-table::
   :header-rows: 1

   * - endpoint (the grade)
     - R033 tree stage, extracted, lost (ps)
     - R034
   * - ``u_filter.u_otf1.u_macro/wd_in[86]``
     - +114.11, +46.90, 67.21
     - +383.14, +359.15, 23.99
   * - ``u_inv_transpose.bank_data[22]_reg/D``
     - +123.99, +60.24, 63.75
     - +128.58, +106.72, 21.86
   * - ``u_filter.u_otf1.u_macro/wd_in[77]``
     - +118.85, +58.98, 59.87
     - +385.76, +354.38, 31.38
   * - ``u_filter.u_otf0.u_macro/wd_in[65]``
     - +110.94, +55.48, 55.46
     - +381.04, +340.18, 40.86

The write data of OTF1 rose by about 300 ps, since the control fanout ahead of the NOR2x2 was a
chain of three x2 repair buffers on 16 to 20 loads each (177 ps of slew) in R033 and a balanced tree
in R034. Over all 784 write-data pins of the OTF macros, 112 lost more than 55 ps in R033 and none
in R034 (worst 50.2 ps). Both runs still missed the target, each at a net of the same kind whose
crossing buffer the timing repair had removed: the tool adds a number to an inserted buffer's name,
so the don't-touch set by name reached no buffer. On decon a NOR2x2 at x = 59 um drives
``g_two.u_fft_fwd.tag_delay[3][2]_reg/D`` at x = 105 um, 8.0 fF at the tree stage and 15.9 fF
routed, 75.62 ps lost. On the grade an XOR2x2 at x = 104 um drives
``u_twiddle4.sum_im[15]_reg/D`` at x = 63 um, 7.2 fF and 16.0 fF, 95.39 ps lost, with 13 more
endpoints of that adder over the margin. The buffers are now found by their loads and made
don't-touch through each setup repair. In release 2.1 (R044 and R045, with the datapath's new
scaling) decon lost at most 39.89 ps and read +4.20% at global route. The grade read +4.19% and lost
60.52 ps at worst: its 14 endpoints over the margin are all enables of the inverse column engine's
gate copies from the reset synchroniser (+107.5 ps at the tree stage, about +48 ps extracted), and
no OTF write data or adder across the macros is among them. In release 2.2 (R046 and R047, with the
offset-code arithmetic) decon lost at most 51.69 ps, at ``g_two.u_cg_fft_fwd.u_icg/ENA``, and read
+4.58% at global route. The grade read +3.90% and lost 58.12 ps at worst, on two bits of the
filter's rounding addend from ``g_four.u_stage_b.in_tile_reg`` (ending at +42.1 and +90.7 ps); the
gate enables behind the reset synchroniser are no longer over the margin. In release 2.3 (R050,
commit 08c7282, the grade without the pad after the filter) the grade read +3.82% at global route
(mean 0.51%) and lost 52.06 ps at worst, at ``u_inv_transpose.exponent[114]_reg/D`` (mean 18.91
ps), so both targets pass on the grade too; the rounding addend's endpoints are no longer over the
margin. The pad's 336 registers took their enable from stage B's advance, and without them that
advance drives fewer loads; whether that is what moved the rounding addend's loss was not measured.

The trunk on one layer pair
---------------------------

The grade's RC drift missed on the clock trunk's rule in R030 (decon's fit), R031 (the grade's fit
from R030) and R033 (the fit from R031). The router chose the rule's layers afresh in every run,
so the rule's wire on a layer was a few segments whose layer and neighbours changed from run to
run: M6 went from 114 to 87 um and M7 from under 100 to 167 um between R031 and R033, and the
copies of the last distribution buffers took the M5 wire from 555 to 1,983 um. Global route now
moves the rule's guides onto M5 for vertical and M6 for horizontal runs, with a via stack from M2 at
every bend, branch and pin, and the detailed router keeps to them. In R034 the grade's rule ran
2,072 um on M5 and 609 um on M6, with 57 um on M4, 8 um on M7 and 144 um of pin access on M3; on
decon (R035) 543 um on M5, 521 um on M6, 13 um on M4 and 43 um on M3. decon's trunk figures on M5
and M6 were within 2.6% of a fit made before the change. Both fits were made again from these runs,
since the rule's M4 figure of the old fits no longer had a wire to describe. Against them, the
grade's release 2.1 run (R045) kept every figure within 5%, and decon's (R044) every figure but the
trunk's M6 capacitance, +10.08% against the fit from R035. decon's fit was then made again from R044
(commit af5b13d), and in R046 every figure stayed within 4.46% of it (the trunk's M6 capacitance at
-2.96%); the grade's R047 stayed within 4.57% of the fit from R034, and its R050 within 2.70%
(M6 capacitance).
