R033 Release 2.0: the four-engine grade
=======================================

One ``make signoff-e4 SIGNOFF_FLAGS=--record`` (``make signoff GRADE=decon_e4``) from a clean
checkout of commit a379555, beside decon's run R032 in the same checkout. It is the grade's first
whole run with its own RC fit (made from R031's extraction), taps of at most 80 registers and a copy
of a last distribution buffer for every four taps. It took 2 h 10 min on 15 cores beside R032.

Sign-off gave SIGNOFF PASS: 28 checks passed, none failed, and rtl passes with the six registers
that synthesis moves listed as retimed. ``make signoff-e4`` ended with an error, because two of the
project's own checks missed: the slack lost from the tree stage to extraction, and the drift of the
clock trunk's RC figures. Both stand in signoff/pending under the grade's keys.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R030
     - R033
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (rtl), 27 passed
     - SIGNOFF PASS, 28 checks
   * - setup at SS, hold at FF (sign-off)
     - no negative slack
     - +29.4, +4.5 ps
     - +33.2, +5.3 ps
   * - IR drop VDD, VSS
     - 2.5%
     - 1.58%, 0.84%
     - 1.59% (11.1 mV), 0.84% (5.9 mV)
   * - power on the workload
     - --
     - 113.5 mW
     - 114.9 mW, 52.9 of it in the SRAMs
   * - clk_core insertion, skew at SS (extracted, without derates)
     - 350, 80 ps
     - 323.6, 81.4 ps
     - 301.6, 55.2 ps (derated 82.6)
   * - at TT, at FF
     - 350, 80 ps
     - 262.6, 67.8; 232.2, 62.2
     - 246.1, 47.3; 218.7, 44.5
   * - clock pin slew at TT
     - 60 ps
     - 42.7 ps
     - 38.3 ps
   * - global route against extraction
     - 5% on 2,000 endpoints
     - 0 over, worst +4.07%
     - 0 over, worst +3.37%
   * - slack lost from the tree stage
     - 55 ps
     - 46.89 ps
     - 67.21 ps (missed)
   * - per-layer RC drift
     - 5%
     - M5 +5.01%, trunk M6 +12.05% (decon's fit)
     - trunk M5 +6.81%, trunk layers changed (missed)
   * - SLVT share
     - 32%
     - 5.00%
     - 5.73%
   * - placed cells, cell area
     - --
     - 117,786, 15,615 um^2
     - 118,553, 15,722 um^2

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R031 setup at SS (ps), hold at FF
     - R033
   * - placement (75)
     - +56.7
     - +44.5
   * - stitch (35)
     - +48.6
     - +6.9
   * - clock tree (55)
     - +54.0, +8.5
     - +50.2, +7.7
   * - global route (50)
     - +49.1, +10.0
     - +37.8, +10.0
   * - final (extracted)
     - +42.0, +5.4
     - +33.2, +5.3

Detailed route ended with no violation (1,974 s), and the ECO reached its hold margin in one round
(931 s). The placement, stitch and global route stages ended further below their own margins than
in R031. The stitch stage's worst path (stitch.log) runs from u_filter.a_re[9] to
u_filter.product_re_sum[26] through a BUFx2 fanout buffer that drives 19 loads, 39.7 fF at 253 ps
of slew; the tree stage's repair took the design back to +50.2 ps. The placement and global route
stages' paths were not read, and the final slack met timing with 33.2 ps to spare.

Clock tree
----------

The copies of the last distribution buffers took the skew at SS from R031's 73.8 ps to 55.2 ps and
the insertion from 318.6 to 301.6 ps, both on the extracted layout; the tree stage's own estimate
read 83.5 ps of derated skew against R031's 97.1. Of the 12,860 clk_core sinks at SS, 12,829 arrive
within 260 and 300 ps. doc/clock_tree_e4.png draws this run's tree.

Timing correlation
------------------

Global route against extraction passed (worst +3.37%, mean 1.43%). The slack lost from the tree
stage to extraction reached 67.21 ps at the write data of an OTF macro, u_filter.u_otf1's wd_in[86],
against the tree stage's 55 ps margin; 4 of the 2,000 worst endpoints lost more than 55 ps, three
of them on the OTF macros' write data, and all end at +46.9 ps or better at sign-off. The path,
from u_ingress.otf_zone[0], has the same cells at both stages. The NOR2x2 that drives three loads
toward the macro saw 9.7 fF at the tree stage's placement estimate and 18.5 fF routed, 22 ps more
delay, and the path grew 64 ps in all while both clock ends moved within 3 ps of each other. The
NOR2x2 stands east of OTF2 at x = 106 um and two of its loads in the channel west of OTF1 at x = 57
to 62 um (y = 104 um), so the net crosses OTF1 and OTF2, which obstruct M1 to M4 from y = 79 um up,
while the placement estimate runs straight across.

RC drift
--------

Against the fit made from R031, every layer, net type and via was within 2.9%. The clock trunk's
rule was not: its M5 capacitance rose 6.81%, and its wire moved between layers, with 114 um on M3
and 167 um on M7 (over the fit's 100 um floor for a rule's layer) and M6 under it. The copies of the
last distribution buffers carry the trunk's rule, and took its M5 wire from 555 to 1,983 um. This
was the third fit of the grade (decon's, R030's, R031's), so the miss stays in signoff/pending with
its cause.

Records
-------

runs/R033-signoff.json and runs/R033-worst-paths.txt are excerpts of the run, written by
scripts/report_excerpt.py. doc/layout_e4.png (``make picture GRADE=decon_e4``) and
doc/clock_tree_e4.png (``make clock-picture GRADE=decon_e4``) are drawn from this run's build.

Afterwards ``signoff run signoff/decon_e4.toml -D flow=build/flow/e4 --release``, with its own
output folder, passed on the same build: 29 checks, the record among them, which found the run's
figures equal to runs/signoff.csv. That verdict covers sign-off's checks; the two own checks above
stay open.
