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

*Routed GDS of run R055 (release 2.5, commit 9ea1cf0), 250.1 x 157.7 um die; drawn by `make picture`.*

**Status: release 2.5 is commit 9ea1cf0, laid out in runs R055 (decon) and R056 (decon_e4). Neither
grade is signed off in full.** Release 2.5 changes the filter and the inverse column output so that
full-contrast checkerboards and bars through Gaussian lenses of 3.5 to 10.5 pixels and natural
stripes through the halo lenses with the boxcar window stay within the accuracy target (Datapath
arithmetic): the Laplacian table at 2^-16, a gain exponent for small H with the denominator's floor
at 2^10, one exact real value for the inverse column frames of bins kc 0 and 8, and rounding half a
step apart for the other conjugate frames. R055, one `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of 9ea1cf0, gives SIGNOFF PASS with 28 checks, and every own check passes but one: the clock
trunk's M6 capacitance is 10.09% below decon's RC fit (signoff/pending). The grade's R056 is
described in its own section. Release 2.3 (commit 08c7282, R046 and R050) was the last release
signed off at every target, on an arithmetic that releases 2.4 and 2.5 replace.

## Targets and measured results

Every figure comes from run R055, one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
commit 9ea1cf0 (release 2.5), unless the row names another source.

| target | limit | measured in R055 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks (frozen, antenna, rebuilt, levels, faults and record N/A); `signoff run --release` on the same build with its own output folder: SIGNOFF PASS, 29 checks, record included |
| setup at SS, hold at FF, func and shift, extracted, 5% OCV | no negative slack | setup +40.6 ps, hold +7.1 ps (final stage); sign-off slack 36 of 36 |
| clock pin slew (sign-off clocks) | at most 60 ps | 47.1 ps (sign-off figure) |
| slew, capacitance | Liberty limits | sign-off electrical 13 of 13 |
| DRC, LVS, routing | no marker beyond a stock block's; every net connected | 0 router violations; sign-off drc, lvs and routing pass |
| static IR drop | at most 2.5% per rail | 1.86% VDD, 2.11% VSS (14.8 mV), sign-off ir passes |
| power on the workload | -- | 87.8 mW, 44.0 of it in the SRAMs (Liberty power and the specification's figures, an estimate) |
| clk_core insertion delay, without derates | at most 350 ps, every corner | 285.4 ps SS, 228.1 TT, 199.2 FF (extracted, func and shift) |
| clk_core skew, without derates | at most 80 ps, every corner | 57.7 ps SS, 46.6 TT, 41.6 FF |
| throughput `cycles_per_pixel` | at most 8.0 (2 engines) | 8.0 |
| accuracy `pixels_within_1lsb_pct` | at least 99.9 | 100.0 on the workload; 100 on the wide-blur, lens, flat-lens, targets, checkers and wide-lens cases and 99.98 on the halo-boxcar case (`make check-accuracy`, both grades, commit 9ea1cf0) |
| die | at most 39,441 um^2, 1.55 to 1.65:1 | 250.128 x 157.680 um, 39,440 um^2, 1.586:1 |
| utilization at the floorplan | 54%, 1.5 points allowed | 55.12% (release 2.4 55.02%) |
| size | 100,000 cells setting, synthesis at most 1.5 times | 101,372 synthesised, 104,787 final |
| SLVT share | at most 32% of cells | 4.62% of the final netlist |
| global route against extraction | within 5% on the 2,000 worst endpoints | worst +4.45% at u_window.sample_low_4[19]_reg/D, mean 1.60% |
| slack lost from CTS to sign-off | within the CTS-stage margin (55 ps) | worst 35.38 ps at u_out_fifo.memory[16][7]_reg/D, mean 7.10 ps |
| per-layer RC fitted to the block | fit read by the set-up, drift within 5% | **miss**: the clock trunk's M6 capacitance -10.09% against the fit from R044 (519 um of wire); every other figure within 4.06% |
| stage margins | each stage's written setup margin covers its measured loss | placement 50.1 of 75 ps, stitching 19.6 of 35, tree 24.0 of 55, global route 15.0 of 50 (`make margin-figures` on R055) |
| scan shift through every chain | every chain shifts | 17 chains, 802 shift cycles, 0 failed |
| no control output unknown after reset | none | none in the RTL |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 16 of 20 |
| netlists against RTL | gatesim, equiv and rtl pass | gatesim, equiv and rtl pass |

## Stage margins and correlation

Each stage repairs to a written setup margin (doc/margins.rst). The losses are R055's, measured by
`make margin-figures` over the endpoints that each stage saw within 25 ps of its own worst slack,
against the run's own extraction.

| stage | setup margin | worst slack in R055 | measured loss in R055 (R051) |
|---|---|---|---|
| placement | 75 | +69.7 | 50.1 over 207 endpoints (38.2) |
| scan stitching | 35 | +43.2 | 19.6 over 50 (33.9) |
| clock tree | 55 | +53.6, hold +8.8 | 24.0 over 273; worst over all 2,000 endpoints 35.4 (35.2) |
| global route | 50 | +48.1, hold +10.0 | 15.0 over 400 (23.3) |
| detailed route and ECO | 0 | +40.6, hold +7.1 | -- |

`make check-timing-correlation` on R055 (doc/correlation.rst):

    PASS global route against extraction: worst +4.45% at u_window.sample_low_4[19]_reg/D, 0 of 2000 endpoints over 5%, 0 missing (at most 20)
    PASS slack lost from cts to extraction: worst 35.38 ps at u_out_fifo.memory[16][7]_reg/D against the cts margin of 55 ps, 0 missing (at most 20)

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
- Accuracy on lens OTFs (Datapath arithmetic, Accuracy). The filter exponent bounds each frame's
  G (X + OW), the inverse column engine picks each block's shift from its L1 and the inverse
  transpose aligns the frames to the tile's largest exponent (commits 1e753a5 and 58df317). Each
  tile is centred on an offset that its stripe's own pixels give (commits cce7b6f, da1d907,
  298ea82). The windowed sample is kept at 1/64 pixel, each forward row sample takes its own
  exponent, the forward column output is kept at 1/2, and the overlap-add keeps one- and three-share
  sums exactly (release 2.4). The Laplacian table is at 2^-16, Gm keeps up to 8 more bits where H is
  small, D's floor is 2^10, the inverse column frames of kc 0 and 8 leave as one exact real value and
  the other conjugate frames round half a step apart (release 2.5). `make check-accuracy` (in CI)
  runs the whole block at both grades, bit for bit against the bit-exact model, on the generated
  wide-blur, lens, flat-lens, targets, checkers and wide-lens cases (100%) and the halo-boxcar case
  (99.98%). Release 2.4's arithmetic gives 88.93% on the checkers case, 99.79% on the halo-boxcar
  case and 36.76% on the wide-lens case. `make check-model` sweeps flat fields of 4095 through 375
  lenses with three windows and fails when a two-share sum leaves the code.
- decon's utilization at the floorplan, 55.12% in R055 (limit 55.5%), and the grade's 54.81% in
  R056: the overlap-add registers only the line word read, the forward transpose and engines lost
  their row and column exponent logic (release 2.4), and the Laplacian's square is kept rounded to
  31 bits (release 2.5; 39 bits took decon to 55.49% in R053).
- decon's timing correlation in R055: global route within +4.45% of extraction on the 2,000 worst
  endpoints and at most 35.38 ps of slack lost from the tree stage (R051 missed both at +5.25% and
  58.77 ps).
- The grade's clock trunk RC: every figure within 5% of the fit made from R034 in R045, after four
  attempts (the trunk's rule on M5 and M6 from commit 3cb0105).
- Interface and integration notes: the minimum reset length (7.6 ns in func), latency, tile data
  rate, back-pressure inside a tile, zone table bits, stripe height, the m_axis beat under each reset
  and when status_error rises are stated (commit f2d28ba).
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
- The four-engine grade decon_e4 at 4.0 cycles per pixel: SIGNOFF PASS from clean checkouts of
  release 2.0 (R033) and release 2.1 (R045), each beside decon's SIGNOFF PASS from the same commit
  (R032, R044), with its clock skew at SS met (55.2 and 56.5 ps) by copies of the last distribution
  buffers after R030 missed at 81.4 ps; release 2.2 in R047 and R048, and release 2.3 in R050 with
  every one of its own checks passing (see Four-engine grade below).
- The grade's utilization at the floorplan, 55.00% in R050 (release 2.2 55.68%, release 2.1
  55.46%) inside its own outline: the inverse column engine's count starts eight advances ahead, so
  the filter output needs no pad (commit 08c7282, plan, Four-engine grade).
- The grade's slack lost from the tree stage, at most 52.06 ps in R050 against its 55 ps margin
  (release 2.2 58.12 ps, release 2.1 60.52), with 0 of 2,000 endpoints over 5% at global route.
- CI on a clean clone with an empty HOME: passed in 41 min 27 s on commit a692e3f at nice 10 beside
  both release 2.4 runs (16 min 59 s on commit 2fb5039 beside both release 2.2 runs).

Open:

- decon's clock trunk M6 capacitance in R055 is 10.09% below the fit made from R044, on 519 um of
  wire; the same figure read +10.08%, -2.96% and -7.65% in R044, R046 and R051. A fit made again was
  not committed, since only a whole run can show whether it holds. Listed in signoff/pending.
- The grade's own checks in R056: global route against extraction (1 of 2,000 endpoints at +5.67%,
  u_window.sample_low_4[18]_reg/D), the slack lost from the tree stage (75.05 ps at
  u_fwd_transpose.bank_data[4]_reg/D against 55) and the trunk's RC (110 um of trunk wire on M4,
  which the grade's fit does not hold). The paths have not been read. Listed in signoff/pending.

- The accuracy target is stated for lens OTFs (inverse DFT real with no negative sample) on input
  whose shares and partial sums stay within their formats (Datapath arithmetic, Accuracy). A legal
  OTF that no lens has can leave the formats (design review A4: a share of 41,133 pixels at 4095 with
  the boxcar window), and no format that the fixed memories allow holds such sums at a useful step.
- The window spectrum is kept at a step of 2^-11, so the offset spectrum at k = 4 is up to 7.7
  pixels off in a bin, and where neighbouring tiles have different offset codes this leaves a fixed
  error of about 0.4 pixel through strong lenses (design review A6). Every accuracy case passes with
  it.
- Flat fields: the flat-lens case and the bench's flat stripes are exact, but the model's sweep of
  all 4,096 levels through a unity OTF shows one (382) with a pixel 1 LSB off, a listed miss of
  model/check_model.py.
- Stages that end short of their own setup margin: in R055 placement at +69.7 ps against 75, the
  tree stage at +53.6 against 55 and global route at +48.1 against 50; in R056 placement at +48.1,
  scan stitching at +28.8 against 35, the tree stage at +52.3 and global route at +47.9. Their paths
  were not read in this release, and the grade's losses were not measured.
- The ECO's router still makes pin access over every instance (202 s in R027), which no option of
  this OpenROAD release narrows, and it runs in the router's single-step mode, which the tool marks
  as meant for algorithm development.
- Surviving mutants, five on each grade on release 2.5, which change nothing a check of the
  specification can see (doc/verification.rst); the forward transpose's offset code capture was
  read from the RTL, not rebuilt.
- The grade's per-block flag registers rest on sign-off's random cycles (see Four-engine grade
  below).
- The grade's record: R056's `--record` run was killed for memory, so runs/signoff.csv holds R050's
  figures for the grade and `signoff run --release` on R056's build fails its record check alone.
- Utilization at the floorplan moves by about half a point with the order in which ABC meets the
  cells: a synthesis of 2fb5039 whose only change was a write_json ahead of ABC read 55.24% at
  decon's floorplan against 54.67% (runs/R049-R050-release-2.3.rst), and commit a692e3f read
  55.15% and 54.72% in another checkout against R051's 55.02% and R052's 54.30%. decon stands 0.38
  points inside its limit in R055.
- The engine's inverse blocks without block scaling and without the share flag round with the
  column constant of kc 1 to 7, not rnd(a, os) as the bit-exact model's generic engine function
  does. No unit of the block drives that mode; the engine's unit bench holds the RTL's rule.
- The inverse transpose's rounding of the whole value is written as five case arms of one shape
  (rtl/decon_transpose.sv, rounded_whole), which `duplicates` lists; it was left as laid out.

## Four-engine grade (decon_e4)

![routed decon_e4: M2 to M7 in colour, SRAM macros blue](doc/layout_e4.png)

*Routed GDS of run R050 (release 2.3, commit 08c7282), 262.2 x 165.2 um die; drawn by `make picture GRADE=decon_e4`. R052's picture was not drawn before the session ended.*

decon_e4 is the planned configuration of the same RTL with four transform engines, one per pass,
so a tile starts every 256 cycles. The locked bench overrides no parameter, so the grade sets
ENGINES through the define DECON_ENGINES, which its design description (designs/decon_e4.json)
carries to the bench, synthesis, equivalence and the flow; decon's netlist does not change with it
(R028, R029, R032). Ports, clocks, modes, port budgets, constraints, pin sides and macro rows are
decon's. What the size changes is in flow/decon/decon_e4.tcl: the outline from the grade's first
synthesis (54%, 1.6:1), a grid with denser M5 to M7 straps and wider M8 and M9 straps for its power
(with its own bumps file, signoff/decon_e4.bumps.toml), taps of at most 80 registers with a copy of
a last distribution buffer for every four taps, and its own per-layer RC fit
(flow/decon/layer_rc_e4.tcl, made again from run R034). Its stage B has no pad after the filter:
the inverse column engine's count starts eight advances ahead instead (commit 08c7282). The plan's
Four-engine grade section and doc/design_review.rst (G1 to G5) give the reasons.

Release 2.5's grade run is R056, one `make signoff-e4 SIGNOFF_FLAGS=--record` from a clean checkout
of commit 9ea1cf0, started beside R055. Its flow, views and own checks finished; its sign-off run was
killed by the kernel's out-of-memory killer after 9 checks had passed, when four sign-off runs and a
margin measurement shared the machine's 47 GB. `signoff run --release` on the same build, with its
own output folder, gives the grade's verdict below.

| target | limit | measured in R056 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | `signoff run --release` on R056's build, with its own output folder: SIGNOFF FAIL, 28 checks passed (slack 36 of 36, electrical, clocks, drc, lvs, ir, routing, gatesim, equiv, rtl, mutants among them) and record failed: runs/signoff.csv still holds R050's figures, since R056's --record run was killed (excepted endpoints 11,724 against 12,420 recorded) |
| setup at SS, hold at FF, extracted | no negative slack | setup +25.1 ps at SS, hold +5.8 ps at FF (sign-off slack 36 of 36 in the --release run) |
| clk_core insertion delay, without derates | at most 350 ps | 298.5 ps SS, 241.5 TT, 213.0 FF |
| clk_core skew, without derates | at most 80 ps | 53.1 ps SS, 46.0 TT, 42.7 FF |
| throughput `cycles_per_pixel` | at most 4.0 | 4.0 |
| utilization at the floorplan | 54%, 1.5 points allowed | 54.81% (release 2.4 54.30%) |
| SLVT share | at most 32% | 5.71% of 122,436 cells |
| global route against extraction | within 5% on 2,000 endpoints | **miss**: 1 over 5%, worst +5.67% at u_window.sample_low_4[18]_reg/D |
| slack lost from CTS to sign-off | within the CTS-stage margin (55 ps) | **miss**: worst 75.05 ps at u_fwd_transpose.bank_data[4]_reg/D |
| per-layer RC fitted to the grade | drift within 5% | **miss**: 110 um of trunk wire on M4, which the fit from R034 does not hold; every fitted figure within 2.23% |
| scan shift | every chain shifts | 17 chains, 909 shift cycles, 0 failed |
| RTL coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.7% lines, 99.2% branches; 30 of 30, 16 of 20 (`make bench GRADE=decon_e4` on 9ea1cf0) |

Open for the grade (signoff/pending, under keys of its own):

- The grade ties in_scale and in_share of three engines at 1, and synthesis drops the registers
  that take them once per block; signoff/decon_e4.toml lists them as retimed, and 424 of 40,668 of the rtl
  check's compare points then rest on its random cycles rather than a proof. Giving those
  flags a reset value may mend it; it was not tried.
- CI runs the grade's bench checks and its early run on the synthesised netlist, whose scan_out
  exceptions match a path only once the chains are stitched (an early row in signoff/pending).
- The three own checks of the table above that miss in R056, listed under timing_correlation_e4
  and layer_rc_e4.

`make signoff-e4` (or `make signoff GRADE=decon_e4`) builds the grade into build/flow/e4, with
checks in build/checks/decon_e4 and the sign-off report in build/signoff/decon_e4; `make views
GRADE=decon_e4` writes its views into build/flow/e4/views under the same names as decon's. R050
took 4 h 44 min in a clean checkout, beside decon's run R049 for its first 2 h 3 min and a CI run.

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
the accuracy check on the wide-blur, lens, flat-lens, targets, checkers, halo-boxcar and wide-lens cases at both grades and its bad case, runs the flow through
placement and scan stitching with its checks, runs `signoff run --early` on the
stitched database and the floorplan check. For decon_e4 it runs the same bench checks and
`signoff run --early` on the grade's synthesised netlist, and `make check-pending-keys` holds each
grade's pending rows to its own checks. It passed in 41 min 27 s on a clean clone of commit a692e3f
with an empty HOME, at nice 10 beside both release 2.4 runs; it took 16 min 59 s on commit 2fb5039
beside both release 2.2 runs and 36 min 33 s on commit a29aeb7 with nothing beside it. CI stitches the chains so that the early run times the
functional bound on scan_out, which matches a path only once the chains exist.

`make signoff` rebuilds everything from a clean checkout to GDS at eight OpenROAD threads, builds
the views and runs the project's own checks side by side (doc/verification.rst), and then runs
`signoff run signoff/decon.toml` whole; `make signoff SIGNOFF_FLAGS=--record` also records the
run's figures in runs/signoff.csv. R027 took 1 h 55 min on 15 cores, beside a CI run for its first
17 minutes; R032 (release 2.0) took 1 h 51 min beside the grade's run R033 and a CI run, R044
(release 2.1) 2 h 40 min beside R045 and a CI run, R046 (release 2.2) 1 h 33 min beside R047
and a CI run, and the grade's R050 (release 2.3) 4 h 44 min. doc/flow.rst describes the stages, the restart from a stage and the time of each. Other targets: `make flow-final` (the flow to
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

## Release 2.5

Release 2.5 is commit 9ea1cf0: the filter's Laplacian term at 2^-16 with its square kept in 31
bits, the gain exponent for small H and the denominator's floor at 2^10, and the inverse column
output with one exact real value for bins kc 0 and 8 and offset rounding for the conjugate frames,
in Datapath arithmetic, the bit-exact model and the RTL together, with the checkers, halo-boxcar
and wide-lens cases. Two runs started side by side from two clean checkouts beside the project's
lock folder, each with build/ linked to an empty folder (runs/R053-R056-release-2.5.rst):

- R055, `make signoff SIGNOFF_FLAGS=--record` (decon): SIGNOFF PASS with 28 checks; every own check passes but the trunk's M6 RC (-10.09%), listed in signoff/pending (runs/R055-signoff.json, runs/R055-worst-paths.txt). `signoff run --release` on its build, with its own output folder: SIGNOFF PASS, 29 checks.
- R056, `make signoff-e4 SIGNOFF_FLAGS=--record` (decon_e4): flow, views and own checks finished,
  three own checks miss (timing correlation twice and the trunk's RC), listed in signoff/pending;
  its sign-off run was killed for memory after 9 checks had passed. `signoff run --release` on its build: SIGNOFF FAIL, 28 checks passed and record failed, because runs/signoff.csv holds R050's figures for the grade (runs/R056-signoff.json, runs/R056-worst-paths.txt).

R053 and R054 (commit 54df679, the square table in 39 bits) were stopped in decon's ECO and the
grade's detailed routing when the filter changed again. runs/signoff.csv holds decon's rows from
R055 and the grade's from R050. No ECO script or patch was made obsolete by the new layout, so none
is kept outside the build.

## Release 2.4

Release 2.4 is commit a692e3f: the arithmetic of Datapath arithmetic in its present form, the
bit-exact model and the RTL together, and the flat-lens and targets cases. Two runs started side by
side from two clean checkouts beside the project's lock folder, each with build/ linked to an empty
folder (runs/R051-R052-release-2.4.rst):

- R051, `make signoff SIGNOFF_FLAGS=--record` (decon), 3 h 15 min: SIGNOFF PASS with 28 checks;
  three own checks miss (timing correlation twice, the trunk's M6 capacitance), listed in
  signoff/pending (runs/R051-signoff.json, runs/R051-worst-paths.txt).
- R052, `make signoff-e4 SIGNOFF_FLAGS=--record` (decon_e4): flow, views and every own check passed;
  its sign-off run ended with the session before a verdict.

runs/signoff.csv holds decon's rows from R051 and the grade's from R050. `signoff run --release`
passed on R051's build with its own output folder (SIGNOFF PASS, 29 checks, record included). No ECO script or patch was made obsolete by the new layout,
so none is kept outside the build.

## Release 2.3

Release 2.3 is commit 08c7282. Its only design change from release 2.2 is the grade's stage B: the
inverse column engine's count starts eight advances ahead, and the 8-stage pad after the filter
goes; it also carries the grade's retimed list of commit 09d5356 (R048). decon's
synthesised netlist is byte for byte release 2.2's (sha256 25328b84...), so decon's sign-off is
release 2.2's run R046. Two runs started side by side in one clean checkout beside the project's
lock folder, with build/ linked to an empty folder (runs/R049-R050-release-2.3.rst):

- R049, `make signoff SIGNOFF_FLAGS=--record` (decon), stopped in detailed routing after 2 h 4 min
  to give the machine to the grade; up to global route its figures equal R046's at every stage.
- R050, `make signoff-e4 SIGNOFF_FLAGS=--record` (decon_e4), 4 h 44 min: SIGNOFF PASS with 28
  checks, and every one of the grade's own checks passed (runs/R050-signoff.json,
  runs/R050-worst-paths.txt).

runs/signoff.csv holds the grade's rows from R050 and decon's from R046. `signoff run --release` was
not run on R050's build: the session's time did not allow another whole sign-off run after R050, so
the grade's release bars (the record check among them) were last applied to release 2.2's layout
(R048). No ECO script or patch was made obsolete by the new layout, so none is kept outside the
build.

## Release 2.2

Release 2.2 is commit 2fb5039, built and judged by two runs started side by side in one clean
checkout beside the project's lock folder, with build/ linked to an empty folder
(runs/R046-R048-release-2.2.rst):

- R046, `make signoff SIGNOFF_FLAGS=--record` (decon), 1 h 33 min: SIGNOFF PASS, 28 checks passed,
  and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Every one of the
  project's own checks passed, and `signoff run --release` then passed on the same build (29
  checks, record included, with its own output folder) (runs/R046-signoff.json,
  runs/R046-worst-paths.txt).
- R047, `make signoff-e4 SIGNOFF_FLAGS=--record` (decon_e4), 2 h 5 min: SIGNOFF FAIL, with 27
  checks passed and rtl failed on the engines' per-block flag registers that synthesis replaces by
  their tied value. `make signoff-e4` ended with an error, since two of the grade's own checks
  missed: utilization at the floorplan (55.68%) and the slack lost from the tree stage (58.12 ps),
  both met in release 2.3 (runs/R047-signoff.json, runs/R047-worst-paths.txt).
- R048, `signoff run --release` on R047's build from commit 09d5356, which lists those registers as
  retimed in signoff/decon_e4.toml and changes nothing else: SIGNOFF PASS, 29 checks passed (record
  included), with frozen, antenna, rebuilt, levels and faults N/A (runs/R048-signoff.json; its worst
  paths are R047's).

runs/signoff.csv holds both names' rows. No ECO script or patch was made obsolete by the new
layout, so none is kept outside the build.

## Release 2.1

Release 2.1 is commit 58df317, built and judged by two runs started side by side in one clean
checkout beside the project's lock folder, with build/ linked to an empty folder
(runs/R044-R045-release-2.1.rst):

- R044, `make signoff SIGNOFF_FLAGS=--record` (decon), 2 h 40 min: SIGNOFF PASS, 28 checks passed,
  and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. `make signoff` ended
  with an error, since two of the project's own checks missed: utilization at the floorplan (55.69%)
  and the clock trunk's RC drift (M6 +10.08%), both met in release 2.2. Both correlation
  targets passed (runs/R044-signoff.json, runs/R044-worst-paths.txt).
- R045, `make signoff-e4 SIGNOFF_FLAGS=--record` (decon_e4), 3 h 0 min: SIGNOFF PASS, 28 checks
  passed, with the same six N/A; its own checks passed but for the tree-stage slack loss (60.52 ps),
  which its pending row lists (runs/R045-signoff.json, runs/R045-worst-paths.txt).

runs/signoff.csv holds both names' rows. `signoff run --release` then passed on the same build for
both names (29 checks each, record included, with their own output folders). That verdict covers
sign-off's checks only: the three own checks above are the project's and were open at release 2.1.

Before these, release 2.1 was started four times: R036 and R037 (f5b53be) stopped in the tree
stage's hold repair, R040 and R041 (21c93f7, the earlier RTL) repeated R038 and R039 stage for stage
and were stopped in routing when the datapath changed, and R042 and R043 (1e753a5) were stopped at
placement on the new bound register of the forward transpose, which 58df317 pipelines
(runs/R036-R037-release-2.1-first-attempt.rst, runs/R040-R043-release-2.1-restarts.rst). Runs R034,
R035, R038 and R039 tried the flow changes on release 2.0's layout
(runs/R034-R035-crossing-buffers-trunk-pair.rst, runs/R038-R039-crossing-buffers-kept.rst).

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
