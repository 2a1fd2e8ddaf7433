Runs
====

One row per run that decided something; each has its record beside this table. Timing is setup at
SS with 5% derates and the specification's uncertainty, hold is at FF, and DRC counts the
router's markers and then the kit's deck in sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ENGINES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um^2)
   * - R001
     - a27f3b1
     - 4 and 2
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 13,722 / 11,686
   * - R002
     - a27f3b1
     - 4
     - placement
     - -54.5
     - -54.5
     - not run
     - not run
     - not run
     - 14,684
   * - R003
     - e8f5cfa
     - 2
     - placement
     - -134.0
     - -134.0
     - not run
     - not run
     - not run
     - 12,410
   * - R004
     - fe6301b
     - 2
     - placement
     - +44.9
     - 0.0
     - not run
     - not run
     - not run
     - 12,406
   * - R005
     - 9897390
     - 2
     - scan stitching, first clock tree (not kept)
     - +0.1 (stitch)
     - 0.0
     - not run
     - not run
     - not run
     - 12,416
   * - R006
     - 32b1cab
     - 2
     - clock tree only, three variants (best: 365 ps, 126 ps skew at SS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - --
   * - R007
     - da25928
     - 2
     - global route; detailed route stopped (DRT-0255, south macro pins off the grid)
     - +11.4
     - 0.0
     - +10.0
     - 0
     - not run
     - 13,031
   * - R008
     - 18083db
     - 2
     - GDS and a whole sign-off run (18 checks passed; netlist checks stopped on tie-net names)
     - +24.5 (extracted)
     - 0.0
     - +1.0 (signoff, FF)
     - 0
     - 0
     - 13,120
   * - R009
     - 748c1bd
     - 2
     - GDS and a whole sign-off run: 23 checks passed; slack (hold, -2.6 ps), electrical (1 pin), ir (4.2%) failed
     - +22.4 (sign-off)
     - 0.0
     - -2.6 (sign-off, FF)
     - 0
     - 0
     - 13,169
   * - R010
     - c97dce9
     - 2
     - GDS, ECO and a whole sign-off run: every check passes but ir (VSS 3.35%) and the pending goal
     - +30.1 (sign-off)
     - 0.0
     - met (sign-off, FF)
     - 0
     - 0
     - 13,116
   * - R011
     - 97a092b
     - 2
     - R010 with the M9 offset; whole sign-off run: every check passes but the pending goal
     - +30.0 (sign-off)
     - 0.0
     - met (sign-off, FF)
     - 0
     - 0
     - 13,116
   * - R012
     - 1116e4f
     - 2
     - ECO (18 nets routed again) and final stage on R011's routed design; routing, drc and slack pass
     - +31.8 (ECO, extracted)
     - 0.0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 13,116
   * - R013
     - b7dfe84 (design B)
     - 2
     - clock tree only, three-level H-tree: 370.7 ps, 107.1 ps skew at SS
     - not run
     - not run
     - not run
     - not run
     - not run
     - --
   * - R014
     - b7dfe84 (design C)
     - 2
     - clock tree only, domains bisected over the die: 347.7 ps, 75.1 ps skew at SS
     - not run
     - not run
     - not run
     - not run
     - not run
     - --
   * - R015
     - b7dfe84
     - 2
     - tree by unit and region through detailed route and extraction: 296.2 ps, 63.6 ps skew at SS
     - +23.0 (extracted, before ECO)
     - 0.0
     - -9.8 (before ECO)
     - 0
     - 0
     - 13,178
   * - R016
     - 78965a3 with the fit read
     - 2
     - whole flow with the fitted RC, to extraction
     - -32.3 (extracted, before ECO)
     - not read
     - not read
     - 0
     - 0
     - 12,980
   * - R017
     - 78965a3 with the fit read
     - 2
     - R016's tree, repeaters over 90 um at global route, to extraction
     - -14.9 (extracted, before ECO)
     - not read
     - not read
     - 0
     - 0
     - 12,999
   * - R018
     - 78965a3 with the fit read
     - 2
     - R016's tree, global route to a 70 ps margin; detailed route stopped
     - +29.5 (global route)
     - 0.0
     - +10.0 (global route)
     - 0
     - not run
     - 12,998
   * - R019
     - 78965a3
     - 2
     - release 1.0: make signoff from a clean checkout, GDS and the whole sign-off run: 26 checks pass, clocks fails (12 clock pins at 66.1 ps of slew at TT, limit 60)
     - +23.0 (sign-off)
     - 0.0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 13,180
   * - R020
     - 78965a3 with the fit read
     - 2
     - fitted RC, long-wire repeaters at placement and global route, measured margins, to GDS; not signed off
     - +8.8 (final, extracted)
     - 0.0
     - +5.0 (final, FF)
     - 0
     - 0
     - 13,143
   * - R021
     - 9800f2a
     - 2
     - R019 from its routed database with the clock leaf split after hold repair; whole sign-off run: clocks pass, slack fails on hold
     - +23.0 (sign-off)
     - 0.0
     - -4.3 (sign-off, FF, 3 endpoints)
     - 0
     - 0
     - 13,180
   * - R022
     - deaf781
     - 2
     - R019's routed database, the split before hold repair; sign-off clocks, slack and electrical only: all pass
     - +23.0 (sign-off)
     - 0.0
     - +2.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,180
   * - R023
     - bfbacd1
     - 2
     - release 1.1: make signoff from a clean checkout, GDS and the whole sign-off run: SIGNOFF PASS, 28 checks; the timing correlation stays open
     - +23.0 (sign-off)
     - 0.0
     - +2.9 (sign-off, FF)
     - 0
     - 0
     - 13,181
   * - R024
     - bfbacd1 with the changes of ce90665
     - 2
     - fitted RC, fanout limit of 20 and 90 um repeaters at placement, R017's margins, to GDS; sign-off clocks, slack and electrical only: all pass
     - +20.0 (final, extracted)
     - 0.0
     - +1.5 (final, FF)
     - 0
     - 0 (router)
     - 13,309
   * - R025
     - ce90665
     - 2
     - release 1.2: make signoff from a clean checkout, GDS and the whole sign-off run: SIGNOFF PASS, 28 checks; the timing correlation stays open
     - +20.0 (sign-off)
     - 0.0
     - +1.5 (sign-off, FF)
     - 0
     - 0
     - 13,310
   * - R026
     - 1bf61ad
     - 2
     - trunk rule's RC at global route, x2 drivers on nets over 30 um, fanout trees, tap-ordered chains, stepped ECO router, to GDS; correlation check: both targets pass
     - +34.4 (final, extracted)
     - 0.0
     - +5.0 (final, FF)
     - 0
     - 0 (router)
     - 13,252
   * - R027
     - c7c56a9
     - 2
     - release 1.3: make signoff from a clean checkout, GDS and the whole sign-off run: SIGNOFF PASS, 28 checks, every own check passing; signoff run --release on the same build
     - +34.4 (sign-off)
     - 0.0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 13,253
   * - R028
     - 7b9e70a
     - 4 (decon_e4)
     - the grade's first synthesis, outline, bench checks, and layout to global route with decon's grid; grid sized by estimate
     - +42.0 (global route)
     - 0.0
     - +10.0 (global route, FF)
     - 0
     - not run
     - 15,648
   * - R029
     - d07865a
     - 2
     - make signoff from a clean checkout beside R030: SIGNOFF PASS, 28 checks, every own check passing; figures equal to R027's
     - +34.4 (sign-off)
     - 0.0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 13,253
   * - R030
     - d07865a
     - 4 (decon_e4)
     - make signoff-e4 from a clean checkout: SIGNOFF FAIL, 27 checks passed, rtl failed; own checks: clock skew at SS 81.4 ps and the RC drift missed
     - +29.4 (sign-off)
     - 0.0
     - +4.5 (sign-off, FF)
     - 0
     - 0
     - 15,615
   * - R031
     - 850427f
     - 4 (decon_e4)
     - the grade's own RC fit and taps of 80 registers, to GDS; clock check 73.8 ps of skew at SS (passes); RC drift fails on the trunk's M6 only; tree experiments with copies of the last distribution buffers
     - +42.0 (final, extracted)
     - 0.0
     - +5.4 (final, FF)
     - 0
     - 0 (router)
     - 15,705
   * - R032
     - a379555
     - 2
     - release 2.0, make signoff from a clean checkout beside R033: SIGNOFF PASS, 28 checks, every own check passing; netlists and figures equal to R029's
     - +34.4 (sign-off)
     - 0.0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 13,253
   * - R033
     - a379555
     - 4 (decon_e4)
     - release 2.0, make signoff-e4 from a clean checkout: SIGNOFF PASS, 28 checks; clock skew at SS 55.2 ps; own checks missed the tree-stage slack loss (67.21 ps) and the trunk's RC drift
     - +33.2 (sign-off)
     - 0.0
     - +5.3 (sign-off, FF)
     - 0
     - 0
     - 15,722
   * - R034
     - 3cb0105
     - 4 (decon_e4)
     - crossing buffers, repair buffers sized for slew, scan enable trees rebuilt at the tree stage, trunk rule on M5 and M6; make signoff without recording: SIGNOFF PASS (29 checks); own checks missed the tree-stage loss (95.39 ps, crossing buffers removed by the repair) and the trunk's RC drift (M4 key gone)
     - +17.7 (final, extracted)
     - 0.0
     - +5.9 (final, FF)
     - 0
     - 0
     - 15,896
   * - R035
     - 3cb0105
     - 2
     - as R034 on decon: SIGNOFF PASS (29 checks); own checks missed the tree-stage loss (75.62 ps, one endpoint), global route against extraction (+5.42%, one endpoint) and the trunk's RC drift (M4 key gone)
     - +37.1 (final, extracted)
     - 0.0
     - +5.2 (final, FF)
     - 0
     - 0
     - 13,411
   * - R036
     - f5b53be
     - 2
     - release 2.1's first start, make signoff from a clean checkout (an earlier start on b99b7da was stopped when CI found the crossing buffers without supply): stopped in the tree stage's hold repair (RSZ-3009 on a net whose loads were all don't-touch crossing buffers)
     - +26.5 (stitching)
     - --
     - --
     - --
     - --
     - --
   * - R037
     - f5b53be
     - 4 (decon_e4)
     - as R036 on the grade: stopped in the tree stage's hold repair (RSZ-3009)
     - +31.0 (stitching)
     - --
     - --
     - --
     - --
     - --
   * - R038
     - 2cf7b8a
     - 2
     - crossing buffers don't-touch only through each setup repair; from global placement in R036's checkout to the final layout, no sign-off: global route against extraction passes (+4.59%), tree-stage loss 61.48 ps at u_filter.result_re[1]_reg/D (16 endpoints over 55 ps)
     - +18.9 (final, extracted)
     - 0.0
     - +5.5 (final, FF)
     - 0
     - 0 (router)
     - --
   * - R039
     - 2cf7b8a
     - 4 (decon_e4)
     - as R038 on the grade: tree stage +52.8, global route +48.4; detailed route still running at the landing
     - +48.4 (global route)
     - --
     - --
     - --
     - --
     - --
   * - R040
     - 21c93f7
     - 2
     - release 2.1's clean checkout of the flow fixes, with the earlier RTL: stages equal R038's to the 0.1 ps (placement +62.1, stitching +26.5, tree +54.8, global route +47.2); stopped in detailed routing to give its cores to R042 and R043
     - +47.2 (global route)
     - 0.0
     - +10.1 (global route, FF)
     - --
     - --
     - --
   * - R041
     - 21c93f7
     - 4 (decon_e4)
     - as R040 on the grade: stages equal R039's (+49.2, +31.0, +52.8, +48.4); stopped in detailed routing
     - +48.4 (global route)
     - 0.0
     - +10.0 (global route, FF)
     - --
     - --
     - --
   * - R042
     - 1e753a5
     - 2
     - the datapath scaling change, release 2.1's first start with it: placement at -59.2 ps on the forward transpose's new bound register (7 endpoints); stopped
     - -59.2 (placement)
     - -394.3
     - -8.0 (placement, FF)
     - --
     - --
     - --
   * - R043
     - 1e753a5
     - 4 (decon_e4)
     - as R042 on the grade; stopped in placement
     - --
     - --
     - --
     - --
     - --
     - --
   * - R044
     - 58df317
     - 2
     - release 2.1: SIGNOFF PASS (28 checks), --release passes; own checks miss utilization at the floorplan (55.69%) and the trunk's M6 RC (+10.08%); correlation passes (+4.20%, 39.89 ps)
     - +46.1 (final, extracted)
     - 0.0
     - +6.0 (final, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 14,106.5
   * - R045
     - 58df317
     - 4 (decon_e4)
     - release 2.1: SIGNOFF PASS (28 checks), --release passes; own checks pass but the tree-stage loss (60.52 ps, 14 gate enables behind the reset synchroniser); RC drift passes
     - +26.5 (final, extracted)
     - 0.0
     - +5.6 (final, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 16,535.1
   * - R046
     - 2fb5039
     - 2
     - release 2.2: SIGNOFF PASS (28 checks), --release passes (29); every own check passes: utilization at the floorplan 54.67%, RC drift within 4.46% of the fit from R044, correlation (+4.58%, 51.69 ps)
     - +43.0 (final, extracted)
     - 0.0
     - +6.5 (final, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 13,656.3
   * - R047
     - 2fb5039
     - 4 (decon_e4)
     - release 2.2: SIGNOFF FAIL on rtl alone (114 registers behind the per-block flags that synthesis replaces by their tied value); own checks miss utilization at the floorplan (55.68%) and the tree-stage loss (58.12 ps); RC drift passes
     - +22.0 (final, extracted)
     - 0.0
     - +5.5 (final, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 16,538.2
   * - R048
     - 09d5356
     - 4 (decon_e4)
     - sign-off of R047's layout with the flag registers listed as retimed: SIGNOFF PASS (--release, 29 checks); the grade's own misses stand
     - +22.0 (final, extracted)
     - 0.0
     - +5.5 (final, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 16,538.2
   * - R049
     - 08c7282
     - 2
     - release 2.3, decon: stopped in detailed routing after repeating R046 at every stage to global route (the same netlist); R046 stands for decon
     - +48.6 (global route)
     - 0.0
     - +10.0 (global route)
     - 0
     - not run
     - --
   * - R050
     - 08c7282
     - 4 (decon_e4)
     - release 2.3, the grade without the pad after the filter: SIGNOFF PASS with 28 checks; every own check passes (utilization 55.00%, slack lost from the tree stage 52.06 ps)
     - +27.7 (final, extracted)
     - 0.0
     - +6.0 (final, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 16,227.4
   * - R051
     - a692e3f
     - 2
     - release 2.4, decon: SIGNOFF PASS with 28 checks; own checks miss timing correlation (+5.25%, 58.77 ps) and the trunk's M6 RC (-7.65%)
     - +32.5 (final, extracted)
     - 0.0
     - +5.8 (final, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 13,775.8
   * - R052
     - a692e3f
     - 4 (decon_e4)
     - release 2.4, the grade: flow, views and every own check pass; the sign-off run ended with the session before a verdict
     - +27.4 (final stage)
     - 0.0
     - +5.3 (final stage, FF)
     - 0
     - not reached
     - 15,929.9
   * - R053
     - 54df679
     - 2
     - release 2.5, first attempt (square table in 39 bits): 55.49% at the floorplan; stopped in the ECO when the filter changed
     - +47.4 (global route)
     - 0.0
     - +10.0 (global route, FF)
     - 0
     - not reached
     - --
   * - R054
     - 54df679
     - 4 (decon_e4)
     - release 2.5, first attempt of the grade: 54.80% at the floorplan; stopped in detailed routing when the filter changed
     - +48.2 (global route)
     - 0.0
     - --
     - 0
     - not reached
     - --
   * - R055
     - 9ea1cf0
     - 2
     - release 2.5, decon: SIGNOFF PASS with 28 checks, --release 29; own checks pass but the trunk's M6 RC (-10.09%)
     - +40.6 (final stage)
     - 0.0
     - +7.1 (final stage, FF)
     - 0
     - 0 (router), sign-off drc passes
     - 13,853.6
   * - R056
     - 9ea1cf0
     - 4 (decon_e4)
     - release 2.5, the grade: own checks miss timing correlation (+5.67%, 75.05 ps) and the trunk's RC (M4); sign-off run killed for memory; --release 28 passed, record failed (R050's figures recorded)
     - +25.1 (final stage)
     - 0.0
     - +5.4 (final stage, FF)
     - 0
     - 0 (router)
     - 16,192.2
