R030 Four-engine grade: first whole run
=======================================

One ``make signoff-e4 SIGNOFF_FLAGS=--record`` (``make signoff GRADE=decon_e4``) from a clean
checkout of commit d07865a, beside decon's run R029 in the same checkout, with the grade's outline,
its grid and bumps file of run R028. It took 2 h 16 min on 15 cores beside R029.

Sign-off gave SIGNOFF FAIL: 27 checks passed and rtl failed. The grade met every timing, electrical,
layout, power and IR target, and its own checks passed except the clock skew at SS and the drift of
the per-layer RC.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - decon (R029)
     - decon_e4 (R030)
   * - setup at SS, hold at FF (sign-off)
     - no negative slack
     - +34.4, +5.1 ps
     - +29.4, +4.5 ps
   * - cycles per pixel, pixels within 1 LSB
     - 4.0 (grade), 99.9%
     - 8.0, 100%
     - 4.0, 100%
   * - IR drop VDD, VSS
     - 2.5%
     - 1.83%, 2.05%
     - 1.58% (11.1 mV), 0.84% (5.9 mV)
   * - power on the workload
     - --
     - 85.5 mW
     - 113.5 mW
   * - clk_core insertion, skew at SS
     - 350, 80 ps
     - 306.8, 70.5 ps
     - 323.6, 81.4 ps
   * - at TT, at FF
     - 350, 80 ps
     - 248.2, 59.8; 218.7, 55.0
     - 262.6, 67.8; 232.2, 62.2
   * - clock pin slew at TT
     - 60 ps
     - 31.7 ps
     - 42.7 ps
   * - global route against extraction
     - 5% on 2,000 endpoints
     - 0 over, worst +3.96% (R027)
     - 0 over, worst +4.07%
   * - slack lost from the tree stage
     - 55 ps
     - 54.63 ps (R027)
     - 46.89 ps
   * - SLVT share
     - 32%
     - 4.84%
     - 5.00%
   * - cells, cell area
     - --
     - 99,959; 13,253 um^2
     - 117,786; 15,615 um^2
   * - die
     - 43,650 um^2, 1.55 to 1.65:1
     - 39,440 um^2
     - 43,330 um^2, 1.587:1
   * - detailed route
     - --
     - 0 violations
     - 0 violations

Stage slacks at SS against their margins were +57.1 (placement, 75), +38.5 (stitch, 35), +52.8
(tree, 55) and +47.9 ps (global route, 50), and the ECO ended at +29.4 ps of setup and +5.1 ps of
hold with one round. The scan chains shift (16 on clk_core of 801 to 804 flops, 1 on clk_out), the
four-state run, the floorplan, bump feed, views and correlation checks passed. Stage times: global
placement 585 s, placement 286 s, tree 378 s, global route 641 s, detailed route 2,054 s, ECO
814 s, beside R029.

Misses
------

The rtl check failed: 86 of 13,887 registers' next states differ from the RTL, the filter's
reciprocal sum and carry registers, and every difference comes through 87 RTL registers that have
no partner in the netlist (bits of the engines' twiddle sums and of the filter's offset and noise
sums) and 68 netlist registers that have none in the RTL (stages of the filter's Newton step).
The same RTL passes the check at ENGINES = 2, gatesim passes the bench on the grade's synthesised
and final netlists, and equiv proves the final netlist equal to the synthesised one.

The 68 netlist registers come from synthesis. Yosys turns the Newton step's slope and offset
lookups (``NEWTON_SLOPE`` and ``NEWTON_OFFSET``, indexed by ``mantissa[14:9]``) into constant
tables and merges the index register into their read ports (``memory_dff``, "merged address FF to
cell"), so those six registers stand after the tables as 68 registers with the Newton step's names.
decon's synthesised netlist has the same 68 registers. sign-off's optimised reading of the RTL
makes the same move and pairs them, which held on R030's databases up to the tree stage; from
global route on, after repair had touched those outputs, that comparison failed and the check fell
back to the plain reading, where they have no partner. The 87 RTL registers without a partner are
constant bits that synthesis removes, and they stay as notes when the check passes.

signoff/decon_e4.toml now lists the six RTL registers under ``[[retimed]]`` with that reason, and
``signoff run --only rtl`` on R030's final database then passed every item (13,527 of 13,887
registers proved, 360 of 40,663 points on 64 random runs of 20,000 cycles, no difference), so the
row was taken off signoff/pending. Synthesis with ``-nordff``, which leaves the register before
the tables, paired the names on the grade's floorplan and scan databases and left decon's netlist
unchanged, but it changes the grade's netlist and was not carried through a layout, so it was not
taken.

The clock check measured 81.4 ps of skew at SS in both modes (limit 80). The latest sinks are the
whole tap of 119 registers in the south centre, 30 to 40 ps after the bulk, and the earliest are the
branches of small groups and SRAMs in the west. On R030's stitched design the tree stage was run
again with taps of at most 80 and at most 60 registers in place of 120, and the clock check on the
estimated parasitics read:

.. list-table::
   :header-rows: 1

   * - taps of at most
     - insertion at SS (ps)
     - skew at SS (ps)
   * - 120 (R030)
     - 342.0
     - 71.0
   * - 80
     - 338.6
     - 63.4
   * - 60
     - 349.6
     - 73.3

On the same estimate R030 read 10.4 ps less skew than on its extraction, so taps of 80 were put in
the grade's settings.

The drift check of the per-layer RC failed on the grade's extraction: M5's capacitance read 5.01%
and the clock trunk's M6 12.05% above decon's fit (limit 5%). The grade's M5 and M6 straps stand
at half decon's pitch, so signal and trunk wires there see more coupling. The grade therefore has
its own fit, made from R030's extraction by ``make layer-rc GRADE=decon_e4`` (flow/decon/
layer_rc_e4.tcl), and the set-up writes an RC file for each grade.

The clock skew and the RC drift stay in signoff/pending under the grade's own keys. runs/R030-signoff.json and
runs/R030-worst-paths.txt are excerpts of the run, and runs/signoff.csv holds its figures beside
decon's.
