R049 and R050: release 2.3, the grade without its column pad
=============================================================

Commit 08c7282 starts the four-engine grade's inverse column engine eight advances ahead in place of
the 8-stage pad after the filter (plan, Four-engine grade). decon's synthesised netlist does not
change with it (byte for byte the netlist of commit 2fb5039, sha256 25328b84...), so decon's
release 2.2 run R046 stands for it; the grade needs a new layout. Both runs were started side by
side from one clean checkout of 08c7282 beside the lock folder, with build/ on an empty folder,
after one ``make flow-tech``: R049 ``make signoff SIGNOFF_FLAGS=--record`` (decon) and R050 ``make
signoff-e4 SIGNOFF_FLAGS=--record`` (decon_e4). Detailed routing ran far slower on this machine
than in release 2.2 (R049's first iteration alone took 21 min, against 24 min for R046's whole
detailed route), so R049 was stopped in its third routing iteration, 2 h 4 min in, to give the
grade the machine.

Why the grade missed its utilization
------------------------------------

Synthesis of release 2.1 (58df317) and release 2.2 (2fb5039) of both grades, each cell given to
the unit of the nearest register it feeds (a scratch script over the synthesised netlists, not
committed), read in um^2 of cells:

.. list-table::
   :header-rows: 1

   * - unit
     - decon 58df317
     - decon 2fb5039
     - decon_e4 58df317
     - decon_e4 2fb5039
   * - forward (row) engine
     - 1,484.3
     - 1,512.5
     - 1,275.9
     - 1,410.2
   * - filter
     - 4,658.4
     - 4,229.5
     - 4,616.6
     - 4,454.7
   * - forward transpose
     - 666.1
     - 752.3
     - 657.9
     - 767.1
   * - overlap-add
     - 322.1
     - 375.9
     - 323.0
     - 374.5
   * - column pad after the filter
     - 92.7 (4 stages)
     - 93.0
     - 184.8 (8 stages)
     - 184.5
   * - all cells
     - 12,318.4
     - 11,935.5
     - 14,330.3
     - 14,422.9

The grade's forward row engine gained the per-block shift (+134 um^2), which decon's shared forward
engine took with less growth since it also lost its per-sample controls. The same filter RTL maps
to 4,229.5 um^2 in decon and 4,454.7 um^2 in the grade: ABC maps the whole flat design at once, and
its result moves with the rest of the netlist. A synthesis of 2fb5039 whose only change was a
write_json of the design ahead of ABC (which sorts the design's cells) read 55.24% at decon's
floorplan against 54.67%, so the floorplan figure of either grade moves by about half a point with
the order of cells alone.

The grade's pad after the filter was the largest piece of logic that only the grade has and that
the function does not need: 336 registers of 42 bits by 8 stages and their enables. Commit 08c7282
starts the grade's inverse column engine's count at 8 (COLUMN_PHASE) instead, which puts the
frames on its block boundaries, and its synthesis reads 118,084 cells and 55.00% at the floorplan,
against 121,000 and 55.68%. ``make check-accuracy``, the grade's bench, coverage and mutants (the
same figures and survivors as on 2fb5039) and the smoke test's broken copies
(``tb/unit/run_top_smoke.sh bad``, the new column_phase copy among them, each failing) were run on
it before the layout, and CI on a clean clone of it passed in 46 min 4 s beside the two runs.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (margin)
     - R046 (decon, 2fb5039)
     - R049 (decon, 08c7282)
     - R047 (decon_e4, 2fb5039)
     - R050 (decon_e4, 08c7282)
   * - synthesis, cells
     - 99,439
     - 99,439 (the same netlist)
     - 121,000
     - 118,084
   * - utilization at the floorplan (55.5)
     - 54.67%
     - 54.67%
     - 55.68%
     - 55.00%
   * - placement (75)
     - +72.7
     - +72.7
     - +49.5
     - +61.0
   * - stitching (35)
     - +59.1
     - +59.1
     - +10.0
     - +31.4
   * - tree stage (55)
     - +53.8, hold +6.2
     - +53.8, hold +6.2
     - +53.0, hold +9.1
     - +55.3, hold +8.7
   * - global route (50)
     - +48.6, hold +10.0
     - +48.6, hold +10.0
     - +46.6, hold +9.8
     - +48.2, hold +10.0
   * - ECO, flow's extraction
     - --
     - stopped in detailed routing
     - --
     - +27.7, hold +6.0
   * - sign-off
     - +43.0, hold +6.5
     - --
     - +22.0, hold +5.5
     - +27.7, hold +6.0

R050's detailed route took 5,070 s and ended with no violation; its ECO took 2,574 s in two rounds
(the first stopped on a pin without access point, u_out_fifo.memory[24][21]_reg/SE, and the second
routed its 6 nets) and ended with 0 router violations.

Results of R050
---------------

R050 (``make signoff-e4 SIGNOFF_FLAGS=--record``, 4 h 44 min): SIGNOFF PASS with 28 checks, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge (runs/R050-signoff.json,
runs/R050-worst-paths.txt). ``signoff run --release`` was not run on its build.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R047 (2fb5039)
     - R050 (08c7282)
   * - setup at SS, hold at FF (sign-off)
     - no negative slack
     - +22.0, +5.5 ps
     - +27.7, +6.0 ps
   * - clock pin slew at TT
     - 60 ps
     - 42.3 ps
     - 53.7 ps (u_ola.line_data[1][42]_reg/CLK)
   * - IR drop VDD, VSS
     - 2.5%
     - 1.62%, 0.84%
     - 1.63%, 0.84%
   * - power on the workload
     - --
     - 117.4 mW
     - 115.9 mW
   * - synthesised cells, placed cells, cell area
     - --
     - 121,000, 124,944, 16,538.2 um^2
     - 118,084, 122,315, 16,227.4 um^2
   * - rtl compare points on random cycles
     - --
     - 422 of 41,676 (R048)
     - 424 of 40,668

The grade's own checks all passed:

::

    PASS utilization: 55.00% against 54%
    PASS scan: 12982 of 12982 scan inputs are stitched, one chain from each of the 17 scan_in ports
    PASS ss insertion 295.7 ps (limit 350 ps)
    PASS ss skew 53.0 ps (limit 80 ps)
    PASS slvt share 6.14% of 122315 cells (7516 SLVT), limit 32%
    PASS global route against extraction: worst +3.82% at u_filter.power_carry[22]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 52.06 ps at u_inv_transpose.exponent[114]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)
    PASS M6 capacitance: committed 1.7638E-01, refitted 1.7162E-01, -2.70% (limit 5%)
    17 chains, 919 shift cycles, 0 failed

Clock tree in func and shift: insertion 295.7, 238.7 and 210.5 ps and skew 53.0, 44.3 and 41.0 ps
at SS, TT and FF; clk_out's latest arrival 130.7, 107.2 and 95.8 ps at
u_out_fifo.output_data[25]_reg. Both pending rows of release 2.2 for the grade,
floorplan_utilization_e4 and timing_correlation_e4, are removed.

Not done
--------

decon's layout from 08c7282 was not finished (R049 stopped); the grade's stage paths and losses were
not read or measured, and no RC fit was made again from R050.
