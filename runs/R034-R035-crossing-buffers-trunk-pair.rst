R034 and R035: buffers across the macros, repair buffers sized for slew, the trunk on M5 and M6
================================================================================================

Both grades were built from release 2.0's global placement (R032 and R033) with the flow of
commit 3cb0105, R034 for decon_e4 and R035 for decon, side by side at eight threads each, and then
run through ``make signoff`` without recording. The flow changes:

- Placement gives every net whose loads lie beyond a macro a BUFx6f at the driver for those loads,
  after the x2 drivers of long nets (876 nets on the grade, 853 on decon).
- The buffers that ``repair_design`` adds at placement, stitching and the tree stage take the
  fanout trees' rule of 60 ps of slew at their loads, and nets of more than 40 loads get balanced
  trees (400 before).
- The tree stage builds the trees of the clock gates' scan enable again once the gate copies have
  joined them.
- Global route moves the trunk rule's guides onto M5 and M6, with via stacks at bends, branches
  and pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R033 (decon_e4, release 2.0)
     - R034 (decon_e4)
     - R032 (decon, release 2.0)
     - R035 (decon)
   * - placement, stitching (margins 75, 35)
     - +44.5, +6.9
     - +49.1, +41.7
     - +62.5, +47.2
     - +66.0, +48.8
   * - tree stage, global route (margins 55, 50)
     - +50.2, +37.8
     - +44.0, +49.1
     - +54.0, +49.8
     - +43.8, +36.4
   * - after the ECO: setup at SS, hold at FF
     - +33.2, +5.3
     - +17.7, +5.9
     - +34.4, +5.1
     - +37.1, +5.2
   * - global route against extraction (5% limit)
     - worst +3.37%, 0 over
     - worst +3.71%, 0 over
     - worst +3.96%, 0 over
     - worst +5.42%, 1 over (missed)
   * - slack lost from the tree stage (55 ps margin)
     - 67.21 ps (missed)
     - 95.39 ps, 14 over (missed)
     - 54.63 ps
     - 75.62 ps, 1 over (missed)
   * - trunk rule's routed wire by layer (um)
     - M3 107, M4 582, M5 1,978, M6 87, M7 167
     - M3 144, M4 57, M5 2,072, M6 609, M7 8
     - M4 429, M5 539, M6 110
     - M3 43, M4 13, M5 543, M6 521
   * - scan_en at global route: levels, latest load, worst slew
     - --
     - 6 to 8, 465.9 ps, 65.5 ps
     - --
     - 5 to 7, 470.3 ps, 61.3 ps
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
     - 0 violations (1,680 s)

The four endpoints that lost more than the tree stage's margin in R033, at the tree stage's
placement estimate and extracted (setup slack at SS in ps, from ``make check-timing-correlation``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - R033 tree stage, extracted, lost
     - R034 tree stage, extracted, lost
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

Over all 784 write-data pins of the three OTF macros, 112 lost more than 55 ps in R033 (worst
96.3 ps at ``u_filter.u_otf1.u_macro/wd_in[0]``) and none in R034 (worst 50.2 ps at
``u_filter.u_otf2.u_macro/wd_in[76]``).

The stages up to stitching gained on both grades. Stitching's worst path of R033, through a BUFx2
on 19 loads at 253 ps of slew, is gone, and the grade's stitching stage ended above its margin.
The trunk rule stayed on M5 and M6 (M3 and M4 wire is pin access), and on decon every trunk figure was
within 2.6% of the committed fit. The rule's M4 key was in the committed fits only, so
``make check-layer-rc`` failed on both grades.

Both runs missed the tree-stage loss, and on the same kind of net that the buffers were meant to
take:

    decon  g_two.u_fft_fwd.tag_delay[3][2]_reg/D   tree stage +203.78   extracted +128.16   lost 75.62
           _179083_ NOR2x2 at (59.2, 85.5) drives the flop at (105.3, 85.2): 8.0 fF, 49.3 ps at the
           tree stage; 15.9 fF, 92.2 ps routed
    grade  g_four.u_fft_fwd_row.g_forward.u_twiddle4.sum_im[15]_reg/D   +172.95   +77.56   lost 95.39
           _115954_ XOR2x2 at (104.3, 89.5) drives the flop at (63.2, 89.5): 7.2 fF, 58.4 ps at the
           tree stage; 16.0 fF, 72.3 ps and 22.0 ps of wire routed

Each net crosses OTF1 and OTF2 and had a crossing buffer after the crossing step, but the tool
names an inserted buffer with a number added (``macro_crossing_83117284``), so ``set_dont_touch``
found none of the names (STA-0349 for each) and the timing repair of placement removed 19 of decon's
853 buffers, those on the critical paths. Some far loads were also missed, where a pin name with
escaped brackets did not match the timing graph (STA-0363, RSZ-3015). Commit b99b7da finds the
buffer as the far loads' new driver, sets don't-touch in the database, and stops placement when a
load or the buffer is missing. On R035's global placement the step then buffers 871 nets and keeps
871 don't-touch buffers.

decon's one endpoint over 5% at global route (``u_window.sample_high_4[14]_reg/D``, +5.42%) comes
from the launch clock. The global-route estimate scales the trunk rule's nets by the committed fit,
which had 107 um of the rule on M6, where the run put 521 um. Commit b99b7da makes both fits again
from these runs (decon's from R035, the grade's from R034).

The grade's worst setup after the ECO fell to +17.7 ps on the same twiddle4 paths. Sign-off's
verdicts of both runs are in the rows of runs/index.rst.
