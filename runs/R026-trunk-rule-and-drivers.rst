R026 Trunk rule at global route, long-net drivers, fanout trees and tap-ordered chains, to GDS
==============================================================================================

A whole flow from synthesis to the GDS with the flow of commit 1bf61ad, in the working build
folder, followed by ``make check-timing-correlation``, ``make margin-figures`` and the fanout tree
report. The views, the other own checks and the sign-off run were left to the release run that
followed (R027). Four changes were new against release 1.2 (R025):

- The RC fit sums the nets of the trunk's non-default rule apart, and global route scales each
  such net's reduced model by the rule's own figures over the layers of its route.
- Placement gives every x1 driver of a net whose pins spread over more than 30 um its x2 cell
  (815 drivers).
- Placement builds a balanced buffer tree on every net that reaches more than 400 loads through
  buffers (scan_en and seven enables), and stitching orders the clk_core chains by clock tap.
- The ECO routes in single steps and repairs hold once more on its own extraction when it misses
  the 5 ps margin (not needed here).

Cause
-----

On R025's global-route database the estimate gave ``clock_trunk_0`` 16.8 fF of wire, 98 um on M4
at the default figure of 0.170 fF/um, where extraction reads 10.0 fF. The fit of the rule's nets
on R025's extraction gives M4 0.117, M5 0.105 and M6 0.108 fF/um, against 0.174, 0.141 and
0.169 for the layers as a whole. Scaled by it, the trunk read 11.6 fF, and the clock arrival at
R025's 10,812 clk_core registers moved from 29.4 ps above extraction on average (21.5 to 55.0) to
6.7 ps (-1.3 to 31.6). The endpoints over 5% on that database fell from 65 to 43, all but one of
them scan enable pins behind scan_en's chain of eleven buffers, whose BUFx2 stages drove 20 loads
each and read 10% more capacitance at global route than extracted.

The endpoints that lost most slack from the tree stage in R025 carried single loads at the end of
nets of 45 to 75 um driven by x1 cells. The net of ``_099449_`` (NOR2x1) spans 46 um between its
pins and routed 67 um, 42 um of it on M6 and 19 um on M5, and extraction gave it 16.8 fF against
9.1 fF at the tree stage. Its delay rose from 75.7 to 105.7 ps. Such detours and layer changes are
not in a Steiner estimate, so the flow lowers the sensitivity to them instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps), margin
     - hold at FF (ps)
     - cells
     - R025 setup, hold
   * - placement
     - +62.5, 75
     - --
     - 96,488
     - +57.0
   * - scan stitching
     - +47.2, 35
     - --
     - 96,581
     - +31.5
   * - clock tree
     - +54.0, 55
     - +9.2
     - 99,627
     - +53.7, +6.0
   * - global route
     - +49.8, 50 (overflow 0)
     - +10.0
     - 99,932
     - +49.1, +10.0
   * - extracted, before the ECO
     - +34.8
     - +2.1
     - --
     - +20.0, +3.1
   * - ECO (53 nets, 1 round, 0 router violations) and final
     - +34.4
     - +5.0
     - 99,959
     - +20.0, +1.5

::

    PASS global route against extraction: worst +3.96% at u_window.sample_low_4[20]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 54.63 ps at u_out_fifo.block_beat[1]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)

The mean delay difference at global route fell from 3.02% to 1.14% and the mean slack lost from
the tree stage from 9.38 to 5.49 ps. Launch clocks read 6.2 ps late at global route on average
(27.8 at worst) and 14.7 ps late at the tree stage. The tree-stage loss keeps only 0.37 ps to its
margin. The stage margin figures (near-critical loss) were placement 45.2, stitching 33.9, tree
26.3 and global route 16.0 ps, each within its margin. Chain links across clock taps fell from
2,198 to 118, the tree stage inserted 729 hold buffers against R025's 2,250, and the design has
2,045 fewer cells. Stage times: placement 185 s, global route 369 s (796 in R025), detailed route
1,482 s, ECO 656 s (948), of which 439 s in the router: 187 s pin access, 219 s for the one
whole-die pass (70 violations) and 9 s of repair passes.

On the final layout scan_en reaches most flops' SE pins through 5 to 8 buffer levels, the earliest
312.5 ps after the port's buffer. The clock gates that the tree stage copies for its taps join
scan_en after placement, so the later repairs chain them again: 58 of the 92 sit 9 to 12 levels
down (and 14 flops 9 levels down), the latest load is such a gate at 628.6 ps, and the worst slew at a load is 111.6 ps, at a gate's SE
pin.

Not run here: the views, the clock, scan, four-state and SLVT checks, and the sign-off run, which
the release run R027 made on the same flow.
