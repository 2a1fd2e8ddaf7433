# Blackthorn-DECON

Blackthorn-DECON is the constrained least-squares lens deconvolution block of a machine-vision
camera SoC. It takes 16 x 16 tiles of 12-bit pixels on a 64-bit AXI4-Stream, windows them,
transforms them with 16-point FFT engines, filters every bin by `X conj(H) / (|H|^2 + gamma |P|^2)`
with the OTF of the tile's lens zone, transforms back, overlap-adds the tiles and sends finished
8 x 8 blocks on a second AXI4-Stream in its own clock domain. It is one flat block in ASAP7 with
12 SRAM macros, at 943 ps (1.06 GHz) at the slow corner, built with ENGINES = 2.

![routed decon: M2 to M7 in colour, SRAM macros blue](doc/layout.png)

*Routed GDS of run R025 (release 1.2, commit ce90665), 250.1 x 157.7 um die; drawn by `make picture`.*

**Status: not signed off, with one target open.** Release 1.2 is run R025, one `make signoff` from a
clean checkout of commit ce90665. Its whole sign-off run gave SIGNOFF PASS (28 checks passed, none
failed), and every project check passed except the timing correlation, which signoff/pending lists
with its figures: global route reads 65 of the 2,000 worst endpoints more than 5% above extraction,
and the slack lost from the tree stage reaches 67.8 ps against the 55 ps margin. The flow of this
release reads the per-layer RC fitted to the block's extraction and limits fanout and wire length at
placement, which took those figures down from 1,997 endpoints and 102.45 ps in release 1.1 (R023).

## Targets and measured results

Every figure comes from run R025, one `make signoff` from a clean checkout of commit ce90665
(release 1.2), unless the row names another run.

| target | limit | measured in R025 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| setup at SS, hold at FF, func and shift, extracted, 5% OCV | no negative slack | setup +20.0 ps at SS, hold +1.5 ps at FF (sign-off slack 36 of 36) |
| clock pin slew at TT (sign-off clocks) | at most 60 ps | 42.1 ps |
| slew, capacitance | Liberty limits | sign-off electrical 13 of 13 |
| DRC, LVS, routing | no marker beyond a stock block's; every net connected | 0 router violations; sign-off drc, lvs and routing pass |
| static IR drop | at most 2.5% per rail | VDD 1.83% (12.8 mV), VSS 2.03% (14.2 mV), both at u_ola.u_quarter |
| power on the workload | -- | 84.8 mW, 44.0 of it in the SRAMs (Liberty power and the specification's 20.1 mW, an estimate) |
| clk_core insertion delay, without derates | at most 350 ps, every corner | 303.8 ps SS, 245.5 TT, 216.1 FF (extracted, func and shift) |
| clk_core skew, without derates | at most 80 ps, every corner | 66.2 ps SS, 55.7 TT, 50.9 FF (derated: 93.2, 77.4, 70.0) |
| throughput `cycles_per_pixel` | at most 8.0 (2 engines) | 8.0 |
| accuracy `pixels_within_1lsb_pct` | at least 99.9 | 100.0 |
| die | at most 39,441 um^2, 1.55 to 1.65:1 | 250.128 x 157.680 um, 39,440 um^2, 1.586:1 |
| size | 100,000 cells setting, synthesis at most 1.5 times | 97,048 synthesised, 102,021 placed, utilisation 58.3% |
| SLVT share | at most 32% of cells | 5.33% of the final netlist |
| global route against extraction | within 5% on the 2,000 worst endpoints | 65 over 5%, worst +8.15%: misses |
| slack lost from CTS to sign-off | within the CTS-stage margin (55 ps) | worst 67.82 ps at 20 endpoints over: misses |
| per-layer RC fitted to the block | fit read by the set-up, drift checked | read; every figure within 5% of the committed fit |
| scan shift through every chain | every chain shifts | 17 chains shift: 16 on clk_core of 675 or 667 flops, 1 on clk_out of 69 |
| no control output unknown after reset | none | none in the RTL |
| RTL coverage | 90% lines and branches | 99.9% lines, 99.3% branches |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 |
| netlists against RTL | gatesim, equiv and rtl pass | gatesim 24 of 24 on the synthesised and the final netlist; equiv and rtl pass |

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
- `make signoff` run as one command from a clean checkout (R019), and SIGNOFF PASS from two such
  runs (R023, release 1.1, and R025, release 1.2), with sign-off's clock slew met by the ECO's split
  of slow clock leaf nets ahead of its hold repair (R021, R022).
- The per-layer RC fitted to this block's extraction is read by the technology set-up and checked
  for drift on every whole run (commit ce90665, R025).
- Hold models beside the timing models, with the earliest clock-to-output of every output, so the
  SoC times hold on the block's outputs against the views (added after release 1.2 and built from
  R025's final database: s_axis_tready 504.7 ps at SS against the timing model's 651.0,
  doc/integration.rst).

Open:

- Global-route estimates against extraction, and the slack lost from the tree stage (signoff/pending),
  after four attempts: the fit alone (R016), the fit with repeaters (R017, R020), and the fit with a
  fanout limit of 20 loads and repeaters at placement (R024, repeated by R025). Twenty endpoints
  lose more than the 55 ps tree-stage margin, at most 67.8 ps, on long wires from x1 cells to the
  OTF write data and the overlap-add sums. 65 endpoints stay over 5%, because the global-route
  estimate gives the trunk and H-tree wires, which have double spacing, the capacitance of default
  spacing and so reads every launch clock about 29 ps late; with the launch clocks at their
  extracted latency 16 would remain (runs/R024-fanout-limit.rst, doc/correlation.rst).
- Some stages end short of their margins (R025): placement at +57.0 ps against 75, stitching at
  +31.5 against 35, the tree stage at +53.7 against 55 and global route at +49.1 against 50; the
  design ends at +20.0 ps. The ECO's hold repair ends at +1.5 ps at FF, under its own 5 ps margin.
- The fanout repair at placement chains its buffers (scan_en passes four BUFx2 in a row) rather than
  building trees; the tool's gain-based buffering stopped with EST-0104 (doc/flow.rst).
- Six surviving mutants that change nothing a check of the specification can see (doc/verification.rst).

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
stitched database and the floorplan check. CI stitches the chains so that the early run times the
functional bound on scan_out, which matches a path only once the chains exist.

`make signoff` rebuilds everything from a clean checkout to GDS at eight OpenROAD threads, builds
the views and runs the project's own checks side by side (doc/verification.rst), and then runs
`signoff run signoff/decon.toml` whole; `make signoff SIGNOFF_FLAGS=--record` also records the
run's figures in runs/signoff.csv. R025 took 2 h 23 min on 15 cores, partly beside other runs. doc/flow.rst describes the
stages, the restart from a stage and the time of each. Other targets: `make flow-final` (the flow to
GDS), `make views`, `make picture`, `make clock-picture`, `make margin-figures`,
`make bench-engines4` (the bench with 4 engines), `make flow-synth-compare` (cell counts of both
sizes) and `make cases` (regenerate tests/cases from the model).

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
| flow/ | the Tcl flow library (flow/lib), the block's settings and scripts (flow/decon), driven by make |
| scripts/ | own checks, figures and pictures |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, integration notes and the flow's manual (reStructuredText) |
| runs/ | table of runs and their records |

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
