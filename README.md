# Blackthorn-DECON

Blackthorn-DECON is the constrained least-squares lens deconvolution block of a machine-vision
camera SoC. It takes 16 x 16 tiles of 12-bit pixels on a 64-bit AXI4-Stream, windows them,
transforms them with 16-point FFT engines, filters every bin by `X conj(H) / (|H|^2 + gamma |P|^2)`
with the OTF of the tile's lens zone, transforms back, overlap-adds the tiles and sends finished
8 x 8 blocks on a second AXI4-Stream in its own clock domain. It is one flat block in ASAP7 with
12 SRAM macros, at 943 ps (1.06 GHz) at the slow corner. Two grades are built from the same RTL:
decon with two transform engines (8 cycles per pixel), the released product, and decon_e4 with
four (4 cycles per pixel), described in its own section below.

![routed decon: M2 to M7 in colour, SRAM macros blue](doc/layout.png)

*Routed GDS of run R027 (release 1.3, commit c7c56a9), 250.1 x 157.7 um die; drawn by `make picture`.*

**Status: release 2.0 is commit a379555, and every table below gives its figures. Work toward
release 2.1 is on main and is not a release yet:** the flow now buffers nets across the SRAM
macros, sizes the repair's buffers for slew, builds scan_en's tree again with the tree stage's gate
copies and routes the clock trunk's rule on M5 and M6 (commits 3cb0105 to 2cf7b8a). Runs R034
(decon_e4) and R035 (decon) gave SIGNOFF PASS with it and missed the tree-stage correlation where
the timing repair had removed crossing buffers; release 2.1's first runs (R036, R037) stopped at the
tree stage, and the fix of 2cf7b8a has had no whole run yet (Toward release 2.1, below). Main also
carries a change of the datapath's scaling (commit 1e753a5): legal lenses whose gain lies above 1 at
the window's own bins overflowed the fixed-point path, so flat bright fields came out up to 2,064
LSB dark. The RTL, model and specification now meet the accuracy target on those cases (`make
check-accuracy`, 100.00% at both grades), and no layout has been run on this RTL yet, so the tables
below are of the earlier RTL.
**Release 2.0: Both grades give SIGNOFF PASS from a clean checkout of it:
decon in run R032 (28 checks, every project check passing) and decon_e4 in run R033 (28 checks). Two
of the grade's own checks missed in R033 and stay open in signoff/pending: the slack lost from the
clock tree stage to extraction (67.21 ps against the stage's 55 ps margin, on paths that end
at +46.9 ps or more) and the drift of the clock trunk's per-layer RC.** decon's netlists and figures in
R032 are byte for byte and figure for figure those of release 1.3. Release 1.3 is run R027, one
`make signoff` from a clean checkout of commit c7c56a9. Its whole sign-off run gave SIGNOFF PASS (28
checks passed, none failed), every project check passed, the timing correlation among them,
signoff/pending listed nothing, and `signoff run --release` passed on the same build. The flow of
this release gives the clock trunk's non-default rule its own RC at global route, gives long nets of
x1 drivers an x2 cell, builds nets of many loads as balanced buffer trees and orders the scan chains
by clock tap, which met both correlation targets that releases 1.1 and 1.2 missed.

## Targets and measured results

Every figure comes from run R027, one `make signoff` from a clean checkout of commit c7c56a9
(release 1.3), unless the row names another run. Runs R029 (commit d07865a) and R032 (commit
a379555, release 2.0), the same with the flow of both grades, gave the same figures, and R032 the
same synthesised and final netlists.

| target | limit | measured in R027 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` passes (29 checks, record included) |
| setup at SS, hold at FF, func and shift, extracted, 5% OCV | no negative slack | setup +34.4 ps at SS, hold +5.1 ps at FF (sign-off slack 36 of 36) |
| clock pin slew at TT (sign-off clocks) | at most 60 ps | 31.7 ps |
| slew, capacitance | Liberty limits | sign-off electrical 13 of 13 |
| DRC, LVS, routing | no marker beyond a stock block's; every net connected | 0 router violations; sign-off drc, lvs and routing pass |
| static IR drop | at most 2.5% per rail | VDD 1.83% (12.8 mV), VSS 2.05% (14.4 mV) |
| power on the workload | -- | 85.5 mW, 44.0 of it in the SRAMs (Liberty power and the specification's 20.1 mW, an estimate) |
| clk_core insertion delay, without derates | at most 350 ps, every corner | 306.8 ps SS, 248.2 TT, 218.7 FF (extracted, func and shift) |
| clk_core skew, without derates | at most 80 ps, every corner | 70.5 ps SS, 59.8 TT, 55.0 FF (derated: 97.6, 81.6, 74.1) |
| throughput `cycles_per_pixel` | at most 8.0 (2 engines) | 8.0 |
| accuracy `pixels_within_1lsb_pct` | at least 99.9 | 100.0 |
| die | at most 39,441 um^2, 1.55 to 1.65:1 | 250.128 x 157.680 um, 39,440 um^2, 1.586:1 |
| size | 100,000 cells setting, synthesis at most 1.5 times | 97,048 synthesised, 99,976 placed, utilisation 58.2% |
| SLVT share | at most 32% of cells | 4.84% of the final netlist |
| global route against extraction | within 5% on the 2,000 worst endpoints | 0 over 5%, worst +3.96%, mean 1.14% |
| slack lost from CTS to sign-off | within the CTS-stage margin (55 ps) | worst 54.63 ps, mean 5.49 ps |
| per-layer RC fitted to the block | fit read by the set-up, drift checked | read, with the trunk rule's own figures; every figure within 5% of the committed fit |
| stage margins | each stage's written setup margin covers its measured loss | placement 45.2 of 75 ps, stitching 33.9 of 35, tree 26.3 of 55, global route 16.0 of 50 (R026, which R027 repeated) |
| scan shift through every chain | every chain shifts | 17 chains shift: 16 on clk_core of 674 to 676 flops, 1 on clk_out of 69 |
| no control output unknown after reset | none | none in the RTL |
| RTL coverage | 90% lines and branches | 99.9% lines, 99.3% branches |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 |
| netlists against RTL | gatesim, equiv and rtl pass | gatesim 24 of 24 on the synthesised and the final netlist; equiv and rtl pass |

## Stage margins and correlation

Each stage repairs to a written setup margin (doc/margins.rst). The losses are R026's, measured by
`make margin-figures` over the endpoints that each stage saw within 25 ps of its own worst slack,
and R027 repeated R026's layout exactly.

| stage | setup margin | hold margin | worst slack in R027 | measured loss |
|---|---|---|---|---|
| placement | 75 | -- | +62.5 (a_tiles[1]_reg to a transpose macro's address) | 45.2 |
| scan stitching | 35 | -- | +47.2 | 33.9 |
| clock tree | 55 | 10 | +54.0 (the filter's Newton step) | 26.3; hold 15.2 |
| global route | 50 | 10 | +49.8 (the window's weight product) | 16.0; hold 18.8 |
| detailed route and ECO | 0 | 5 | +34.4, hold +5.1 | -- |

`make check-timing-correlation` on R027 (doc/correlation.rst):

    PASS global route against extraction: worst +3.96% at u_window.sample_low_4[20]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 54.63 ps at u_out_fifo.block_beat[1]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)

The tree-stage loss keeps only 0.37 ps to its margin, and launch clocks still read 6.2 ps late at
global route on average (27.8 ps at worst).

## What is closed and what is open

Closed:

- Specification (doc/): plan with floorplan, clocking, budgets and how the tree is measured,
  interface, datapath arithmetic, integration notes, design review, verification, and the flow's
  manual with its correlation results and stage margins.
- Bit-exact and floating-point models, and the cases they generate (model/, tests/cases).
- The whole RTL at full size (rtl/), and the self-checking bench of twelve runs, passing at
  ENGINES = 2 and 4, with coverage and mutants. The RTL is frozen: a change needs a reason from a
  report, a review or a failing test.
- Constraints by mode (constraints/) and the flow from synthesis to GDS through make (flow/), with
  the outline fixed at RTL freeze, the clock tree designed from the floorplan (trunk, H-tree and
  taps by unit and region, runs R013 to R015), an ECO stage that routes only the nets it changes
  (R012, R020), and the hand-off views.
- The clock tree targets on the extracted layout in func and shift, with the measurement settled
  in the plan (Clock tree figures); the throughput goal of 8 cycles per pixel with 2 engines.
- `make signoff` run as one command from a clean checkout (R019), and SIGNOFF PASS from three such
  runs (R023, release 1.1; R025, release 1.2; R027, release 1.3), with sign-off's clock slew met by
  the ECO's split of slow clock leaf nets ahead of its hold repair (R021, R022).
- The per-layer RC fitted to this block's extraction is read by the technology set-up and checked
  for drift on every whole run (commit ce90665, R025), and from release 1.3 it holds the clock
  trunk's non-default rule apart, which global route applies to those nets (R026, R027).
- Both correlation targets: 0 of the 2,000 worst endpoints over 5% at global route and at most
  54.63 ps of slack lost from the tree stage against its 55 ps margin, after five attempts (R016,
  R017, R020, R024, R026; runs/R026-trunk-rule-and-drivers.rst, doc/correlation.rst).
- Every stage's setup margin covers its measured loss, and the stages that end short of their own
  margin are named with the path that stops them (doc/margins.rst). The ECO reaches its 5 ps hold
  margin (+5.1 ps), and repairs hold once more on its own extraction when it does not.
- Nets of more than 400 loads, scan_en among them, are balanced buffer trees built at placement,
  and `make fanout-tree-report` gives scan_en's levels, insertion delay and slew in shift at SS.
- The clock gates that the tree stage copies join scan_en's balanced tree: the tree stage builds
  the trees of the gates' scan enable again once the copies exist (commit 3cb0105). On the final
  layouts of R035 and R034 (shift at SS, `make fanout-tree-report` on the extraction) every scan_en
  load sits 5 to 7 buffer levels down on decon and 6 to 8 on the grade, the latest at 497.2 and
  471.7 ps with at most 73.4 and 71.3 ps of slew, against 12 and 13 levels, 628.6 and 670.4 ps and
  111.6 and 154.2 ps on release 2.0's (R032, R033; doc/flow.rst).
- The reset path into the clock gate enables, the grade's worst at release 2.0, stays as designed:
  it is not what limits the grade, and a registered reset near the taps would not remove it
  (doc/margins.rst, Reset into the clock gate enables).
- The Liberty interpolation of the view checks and the buffer walk of the fanout trees are one
  proc each.
- The clk_core chains follow the clock tree's taps (118 of 10,776 links join two taps, against
  2,198 in R025), which took the tree stage's hold buffers from 2,250 to 729.
- Hold models beside the timing models, with the earliest clock-to-output of every output, so the
  SoC times hold on the block's outputs against the views (s_axis_tready 408.2 ps at SS against the
  timing model's 662.2, doc/integration.rst).
- The views and own checks of `make signoff` run four at a time with two threads each, and the
  ECO's router makes one whole-die pass (doc/flow.rst): R027 took 1 h 55 min against R025's 2 h 23.
- The four-engine grade decon_e4 at 4.0 cycles per pixel: SIGNOFF PASS from a clean checkout of
  release 2.0 (R033), beside decon's SIGNOFF PASS from the same commit (R032), with its clock skew
  at SS met (55.2 ps) by copies of the last distribution buffers after R030 missed at 81.4 ps.

Open:

- Layout and sign-off of the datapath scaling change (commit 1e753a5) on both grades. Until then
  the layout figures of this page are of release 2.0's RTL, whose accuracy holds on the workload
  but not on every legal lens (Datapath arithmetic, design review row S1).
- Pixels whose unclamped value lies outside -6144 to 10239 wrap in the overlap-add's 16-bit sums;
  the fixed memories leave no room for more range at the step the accuracy needs (design review
  row S2).
- The tree-stage correlation on main: R035 lost 75.62 ps at one endpoint against the 55 ps margin,
  a net across OTF1 and OTF2 whose crossing buffer the repair had removed, and read one endpoint
  +5.42% at global route through the trunk's old fit (signoff/pending, timing_correlation and
  layer_rc). Release 2.0 met both at 54.63 ps and +3.96%. The fixes (b99b7da to 2cf7b8a) await a
  whole run.
- Stages that end short of their own setup margin: in R027 placement at +62.5 ps against 75, the
  tree stage at +54.0 against 55 and global route at +49.8 against 50; in R035 the tree stage at
  +43.8 (the reset into a filter gate copy's enable) and global route at +36.4 (an INVx1 on 10
  loads in the window's weight product), with doc/margins.rst naming each path.
- The ECO's router still makes pin access over every instance (202 s in R027), which no option of
  this OpenROAD release narrows, and it runs in the router's single-step mode, which the tool marks
  as meant for algorithm development.
- Six surviving mutants that change nothing a check of the specification can see (doc/verification.rst).
- Two of decon_e4's own checks, the tree-stage slack loss and the trunk's RC drift (see
  Four-engine grade below).

## Four-engine grade (decon_e4)

![routed decon_e4: M2 to M7 in colour, SRAM macros blue](doc/layout_e4.png)

*Routed GDS of run R033 (release 2.0, commit a379555), 262.2 x 165.2 um die; drawn by `make picture GRADE=decon_e4`.*

decon_e4 is the planned configuration of the same RTL with four transform engines, one per pass,
so a tile starts every 256 cycles. The locked bench overrides no parameter, so the grade sets
ENGINES through the define DECON_ENGINES, which its design description (designs/decon_e4.json)
carries to the bench, synthesis, equivalence and the flow; decon's netlist does not change with it
(R028, R029, R032). Ports, clocks, modes, port budgets, constraints, pin sides and macro rows are
decon's. What the size changes is in flow/decon/decon_e4.tcl: the outline from the grade's first
synthesis (54%, 1.6:1), a grid with denser M5 to M7 straps and wider M8 and M9 straps for its power
(with its own bumps file, signoff/decon_e4.bumps.toml), taps of at most 80 registers with a copy of
a last distribution buffer for every four taps, and its own per-layer RC fit
(flow/decon/layer_rc_e4.tcl, from run R031). The plan's Four-engine grade section and
doc/design_review.rst (G1 to G5) give the reasons.

Every figure is from run R033, one `make signoff-e4` from a clean checkout of commit a379555
(release 2.0), unless the row names another run.

| target | limit | measured in R033 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks (R030, the first whole run, failed rtl) |
| setup at SS, hold at FF, func and shift, extracted, 5% OCV | no negative slack | setup +33.2 ps, hold +5.3 ps (sign-off slack 36 of 36) |
| clock pin slew at TT | at most 60 ps | 38.3 ps |
| DRC, LVS, routing | as decon | 0 router violations; sign-off drc, lvs and routing pass |
| static IR drop | at most 2.5% per rail | VDD 1.59% (11.1 mV), VSS 0.84% (5.9 mV) |
| power on the workload | -- | 114.9 mW, 52.9 of it in the SRAMs (Liberty power and the specification's figures, an estimate) |
| clk_core insertion delay, without derates | at most 350 ps | 301.6 ps SS, 246.1 TT, 218.7 FF (extracted, func and shift) |
| clk_core skew, without derates | at most 80 ps | 55.2 ps SS, 47.3 TT, 44.5 FF (derated: 82.6, 69.5, 64.1); R030 missed at 81.4 ps SS |
| throughput `cycles_per_pixel` | at most 4.0 | 4.0 |
| accuracy `pixels_within_1lsb_pct` | at least 99.9 | 100.0 |
| die | at most 43,650 um^2, 1.55 to 1.65:1 | 262.224 x 165.240 um, 43,330 um^2, 1.587:1 |
| size | 115,000 cells setting, synthesis at most 1.5 times | 114,168 synthesised, 118,553 placed, utilisation 58.8% |
| SLVT share | at most 32% | 5.73% |
| global route against extraction | within 5% on 2,000 endpoints | 0 over 5%, worst +3.37%, mean 1.43% |
| slack lost from CTS to sign-off | within the CTS-stage margin (55 ps) | **missed**: worst 67.21 ps at an OTF macro's write data, 4 of 2,000 endpoints over (pending); R030 46.89 ps |
| per-layer RC fitted to the grade | drift within 5% | **missed** on the clock trunk's rule: M5 +6.81%, its wire on other layers than in the fit (pending); every layer, net type and via within 2.9% |
| scan shift | every chain shifts | 17 chains: 16 on clk_core of 802 to 803 flops, 1 on clk_out of 69 |
| RTL coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.7% lines, 99.1% branches; 29 of 30, 16 of 20 |
| netlists against RTL | gatesim, equiv and rtl pass | gatesim 24 of 24, equiv and rtl pass (six registers that synthesis moves listed as retimed) |

Open for the grade (signoff/pending, under keys of its own):

- timing_correlation_e4: release 2.0 (R033) lost 67.21 ps from the tree stage to extraction at
  u_filter.u_otf1's wd_in[86], a NOR2x2 whose net crosses OTF1 and OTF2. With the crossing buffers
  (R034) none of the 784 OTF write-data pins lost more than 55 ps (112 in R033), and the four
  endpoints over the margin in R033 lost 22 to 41 ps. R034 still missed at 95.39 ps, on an adder
  whose crossing buffer the timing repair had removed; commits b99b7da to 2cf7b8a keep them.
- layer_rc_e4: the trunk rule drifted through three fits because the router chose its layers afresh
  in every run. From commit 3cb0105 global route puts the rule on M5 and M6 (R034: 2,072 and 609 um,
  57 um on M4), and the fit was made again from R034; no whole run has been checked against it.
- CI runs the grade's bench checks and its early run on the synthesised netlist, whose scan_out
  exceptions match a path only once the chains are stitched (an early row in signoff/pending).
- In R033 placement, stitching and global route ended at +44.5, +6.9 and +37.8 ps against their
  margins of 75, 35 and 50 ps. In R034, with the repair's buffers sized for slew and nets of more
  than 40 loads on balanced trees, they ended at +49.1, +41.7 and +49.1 ps, and the tree stage at
  +44.0 against 55 (doc/margins.rst names each path).

`make signoff-e4` (or `make signoff GRADE=decon_e4`) builds the grade into build/flow/e4, with
checks in build/checks/decon_e4 and the sign-off report in build/signoff/decon_e4; `make views
GRADE=decon_e4` writes its views into build/flow/e4/views under the same names as decon's. R033
took 2 h 10 min beside decon's run R032 in the same checkout.

## Hand-off views

`make views` builds the views of the final database into `build/flow/e2/views` (none is committed),
and `make signoff` builds them too: the GDS, a LEF abstract, Liberty timing models at SS, TT and FF
(each written in a session with one corner loaded, from an SDC without a driving cell), a hold
model at each of those corners with every output's earliest clock-to-output (decon_hold_ss.lib,
decon_hold_tt.lib, decon_hold_ff.lib), the netlist with and without supply pins, SPEF for each
corner, an SDC for func and shift at each corner with the port budgets written as figures, and the
scan chain order. `make views-arcs` tables a few port arcs from the models and hold models beside
the same arcs timed on the netlist. doc/integration.rst gives the clocks, budgets, resets, pins,
supply, power, scan chains and the limits of the models.

## Running it

The test command, which CI runs:

    make ci

It regenerates nothing: it checks the model and the committed cases, runs signoff on the RTL
(`--only lock,design,bench,coverage,mutants`), runs the four-state simulation and its bad case, runs
the flow through placement and scan stitching with its checks, runs `signoff run --early` on the
stitched database and the floorplan check. For decon_e4 it runs the same bench checks and
`signoff run --early` on the grade's synthesised netlist, and `make check-pending-keys` holds each
grade's pending rows to its own checks. It took 19 min 22 s on a clean clone of commit a379555
with an empty HOME, beside the two runs of release 2.0. CI stitches the chains so that the early run times the
functional bound on scan_out, which matches a path only once the chains exist.

`make signoff` rebuilds everything from a clean checkout to GDS at eight OpenROAD threads, builds
the views and runs the project's own checks side by side (doc/verification.rst), and then runs
`signoff run signoff/decon.toml` whole; `make signoff SIGNOFF_FLAGS=--record` also records the
run's figures in runs/signoff.csv. R027 took 1 h 55 min on 15 cores, beside a CI run for its first
17 minutes; R032 (release 2.0) took 1 h 51 min beside the grade's run R033 and a CI run. doc/flow.rst describes the stages, the restart from a stage and the time of each. Other targets: `make flow-final` (the flow to
GDS), `make views`, `make picture`, `make clock-picture`, `make margin-figures`,
`make fanout-tree-report` (scan_en's buffer tree), `make bench-engines4` (the bench with 4 engines), `make flow-synth-compare` (cell counts of both
grades), `make grid-estimate` (static drop of a grade's grid on its placed design, R028) and `make cases`
(regenerate tests/cases from the model). Every target takes `GRADE=decon_e4` for the grade.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also uses OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the ASAP7 platform in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros has behavioural models of the SRAMs |
| tb/ | top-level bench; tb/unit has the unit benches |
| model/ | bit-exact and floating-point models, case generator |
| tests/cases/ | generated inputs and expected outputs, and the bad cases of the own checks |
| constraints/ | SDC by mode |
| flow/ | the Tcl flow library (flow/lib), the block's settings and scripts (flow/decon, with a settings file per grade), driven by make |
| designs/ | the design description of decon_e4 (decon's is design.json) |
| scripts/ | own checks, figures and pictures |
| signoff/ | sign-off configuration, locked limits and bumps file of each grade, pending list |
| doc/ | specification, integration notes and the flow's manual (reStructuredText) |
| runs/ | table of runs and their records |

## Release 2.0

Release 2.0 is commit a379555, built and judged by two runs started side by side in one clean
checkout beside the project's lock folder, with build/ linked to an empty folder, after one `make
flow-tech`:

- R032, `make signoff SIGNOFF_FLAGS=--record` (decon), 1 h 51 min: SIGNOFF PASS, 28 checks passed,
  and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Every project check
  passed. Its synthesised and final netlists are byte for byte R029's, and every figure equals
  release 1.3's (runs/R032-release-decon.rst, runs/R032-signoff.json, runs/R032-worst-paths.txt).
- R033, `make signoff-e4 SIGNOFF_FLAGS=--record` (decon_e4), 2 h 10 min: SIGNOFF PASS, 28 checks
  passed, with the same six N/A. `make signoff-e4` ended with an error, since two of the project's
  own checks missed: the slack lost from the tree stage (67.21 ps against 55) and the clock trunk's
  RC drift, both in signoff/pending (runs/R033-release-engines4.rst, runs/R033-signoff.json,
  runs/R033-worst-paths.txt).

runs/signoff.csv holds both names' rows; decon's did not change. `signoff run --release` then passed
on the same build for both names (29 checks each, record included, with its own output folder).
For decon_e4 that verdict covers sign-off's checks only: the two own checks above are open in
signoff/pending under the grade's own keys, which are the project's and not sign-off's.

## Toward release 2.1

- R034 (decon_e4) and R035 (decon), commit 3cb0105, from release 2.0's global placement: SIGNOFF
  PASS on both (29 checks, not recorded), setup +17.7 and +37.1 ps, hold +5.9 and +5.2 ps. The OTF
  write data no longer loses more than the tree stage's margin. Both missed the tree-stage loss
  (95.39 and 75.62 ps) where the timing repair had removed a crossing buffer, R035 missed global
  route against extraction by one endpoint (+5.42%), and both RC checks failed on the trunk rule's
  M4 figure, which the new route no longer uses (runs/R034-R035-crossing-buffers-trunk-pair.rst).
- R036 and R037, release 2.1's first runs from a clean checkout of f5b53be, stopped in the tree
  stage's hold repair (RSZ-3009), which stops on a net whose loads are all don't-touch. An earlier
  start on b99b7da was stopped when CI found the don't-touch crossing buffers without supply
  (runs/R036-R037-release-2.1-first-attempt.rst). From 2cf7b8a the buffers are don't-touch only
  through each setup repair.
- R038 (decon) and R039 (decon_e4), commit 2cf7b8a, not release runs: every crossing buffer stayed
  and the tree stage's hold repair ran through. The tree stage ended at +54.8 and +52.8 ps and global
  route at +47.2 and +48.4 ps, against R035's +43.8 and +36.4 and R034's +44.0 and +49.1. R038's
  final layout: setup +18.9 ps, hold +5.5 ps, global route against extraction passing again (+4.59%),
  and 61.48 ps lost from the tree stage at 16 u_filter.result_re registers behind the synchronised
  reset (runs/R038-R039-crossing-buffers-kept.rst). R039 was routing at the landing. Release 2.1 is
  the next step, from a clean checkout.
- CI passed on f5b53be in 23 min 39 s with an empty HOME, beside both runs.

What is signed off: decon at every target of the table above, and decon_e4 by sign-off's verdict at
every target of its own table except the two own checks named. What is open: the grade's tree-stage
slack loss and trunk RC drift, the grade's early row in CI, and the items under What is closed and
what is open.

## Release 1.3

Release 1.3 is commit c7c56a9, built and judged by run R027: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout beside the project's lock folder, with build/ linked to
an empty folder, in 1 h 55 min (runs/R027-release.rst, runs/R027-signoff.json,
runs/R027-worst-paths.txt, runs/signoff.csv). Its verdict is SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Every project check
passed, the timing correlation among them, and `signoff run signoff/decon.toml --release` then
passed on the same build, so decon is signed off at this release. Against release 1.2 its flow
gives the trunk's non-default rule its own RC at global route, gives x1 drivers of nets over 30 um
their x2 cell, builds nets of more than 400 loads as balanced buffer trees, orders the clk_core
chains by clock tap, routes the ECO in single steps and repairs its hold once more on its own
extraction when needed. It repeated the experiment run R026 exactly, and gained 14.4 ps of setup
and 3.6 ps of hold over release 1.2, with 2,045 fewer cells.

## Release 1.2

Release 1.2 is commit ce90665, built and judged by run R025: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout, with build/ linked to an empty folder, in 2 h 23 min
(runs/R025-release.rst, runs/R025-signoff.json, runs/R025-worst-paths.txt, runs/signoff.csv). Its
verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. Every project check passed except the timing correlation, which stays open in
signoff/pending, so decon is not signed off at this release. Against release 1.1 its flow reads the
per-layer RC fit, splits nets of more than 20 loads and repeats wires over 90 um at placement, and
repairs to larger stage margins. That cut the slack lost from the tree stage from 102.45 to 67.82 ps
and the endpoints over 5% at global route from 1,997 to 65, for 3.0 ps of setup, 1.4 ps of hold and
1,694 cells.

## Release 1.1

Release 1.1 is commit bfbacd1, built and judged by run R023: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout, with build/ linked to an empty folder, in 2 h 16 min
(runs/R023-release.rst, runs/R023-signoff.json, runs/R023-worst-paths.txt; runs/signoff.csv held its
figures until R025). Its
verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. Every project check passed except the timing correlation, which stays open in
signoff/pending, so decon is not signed off at this release. Against release 1.0 it adds the ECO's
split of slow clock leaf nets, which took the clock pin slew at TT from 66.1 to 44.7 ps, at the cost
of 2.7 ps of hold at FF (+2.9 ps left).

## Release 1.0

Release 1.0 is commit 78965a3, built and judged by run R019: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout, with build/ linked to an empty folder, in 2 h 6 min
(runs/R019-release.rst, runs/R019-signoff.json, runs/signoff.csv). Its verdict is SIGNOFF FAIL, so
decon is not signed off at this release.

- Passed in the whole sign-off run: 26 checks, among them slack in func and shift at every corner,
  electrical, DRC, LVS, routing, the grid and IR drop, power, equivalence and the netlist against
  the RTL, gate-level simulation, crossings, coverage, mutants and the goals.
- Failed: clocks, at 12 register clock pins of one leaf net (66.1 ps of slew at TT, limit 60).
- Project checks: every one passed but the timing correlation, which is listed as pending.
- Not judged: lock (the clean clone lies outside the workspace that holds the locked files), and
  frozen, antenna, rebuilt, levels, faults and record, which had nothing to judge.

After the release, the ECO stage gained a split of any clock leaf net whose register pins exceed
55 ps of slew. Run R021 took R019's build on from the ECO stage by `make signoff` with the split
made after the hold repair: clocks passed, and slack failed on three scan shift paths at -4.3 ps of
hold at FF. Run R022 made the split before the hold repair on R019's routed database, and
`signoff run --only clocks,slack,electrical` passed all three (44.7 ps of clock pin slew, +23.0 ps
of setup, +2.9 ps of hold). The next release is a clean `make signoff` of the flow with that ECO.
