# Blackthorn-DECON

Blackthorn-DECON is the constrained least-squares lens deconvolution block of a machine-vision
camera SoC. It takes 16 x 16 tiles of 12-bit pixels on a 64-bit AXI4-Stream, windows them,
transforms them with 16-point FFT engines, filters every bin by `X conj(H) / (|H|^2 + gamma |P|^2)`
with the OTF of the tile's lens zone, transforms back, overlap-adds the tiles and sends finished
8 x 8 blocks on a second AXI4-Stream in its own clock domain. It is one flat block in ASAP7 with
12 SRAM macros, at 943 ps (1.06 GHz) at the slow corner.

![placed decon, ENGINES = 2: SRAM macros blue, standard cells grey](doc/layout.png)

*Placed database of run R004 (commit fe6301b), 245.8 x 153.9 um core; drawn by `make picture`.*

**Status: not signed off.** The design is placed, its scan chains are stitched, and after the clock
tree and global route it meets setup at SS and hold at FF at the flow's estimates (R007). The clock
tree misses its insertion and skew limits, detailed routing stops on the pins of the south macros,
and GDS and the whole sign-off run are still to come.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, placement | WNS within 5% of 943 ps | +44.9 ps, TNS 0 (ideal clocks) | R004, fe6301b |
| setup at SS and hold at FF after global route | no negative slack | +11.4 ps setup, +10.0 ps hold, overflow 0 (estimates, not sign-off) | R007, da25928 |
| throughput `cycles_per_pixel` | 4.0 (8.0 accepted with 2 engines) | 8.0 with ENGINES = 2 (4.0 with 4) | bench workload, fe6301b |
| accuracy `pixels_within_1lsb_pct` | at least 99.9 | 100.0 | bench workload, fe6301b |
| size | about 50,000 placed cells (estimate) | 94,988 placed cells (ENGINES = 2) | R004, fe6301b |
| SLVT share | at most 32% of cells | 0.2% at placement | R004, fe6301b |
| clk_core insertion delay | at most 350 ps | 365 ps at SS (M5 clock wire estimate), 307 TT, 280 FF: misses at SS | R006, 32b1cab |
| clk_core skew | at most 80 ps | 126 ps at SS, 115 TT, 112 FF: misses | R006, 32b1cab |
| static IR drop | at most 2.5% per rail | not measured: needs the routed design | -- |
| global route against extraction | within 5% on 2,000 worst endpoints | not measured | -- |
| slack lost from CTS to sign-off | within the CTS-stage margin | not measured | -- |
| RTL coverage | 90% lines and branches | 99.9% lines, 99.3% branches | signoff, a0c19b2 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | signoff, a0c19b2 |
| bench on netlists | every run passes from three random starts and all ones | passes on the synthesised and the placed netlist (24 of 24 items) | signoff gatesim on R004, fe6301b |

Both values of ENGINES came out about twice the 50,000-cell estimate at first synthesis (113,974
cells with 4 engines, 97,128 with 2; runs/R001). ENGINES = 2 is the nearer and is built, so the
throughput is 8 cycles per pixel, which the requirements accept for 2 engines; the locked goal
of 4.0 is listed in signoff/pending. Nothing was padded or cut to move the count.

## What is closed and what is open

Closed:

- Specification (doc/): plan with floorplan, clocking and budgets, interface, datapath arithmetic,
  integration notes, design review of both rounds, verification.
- Bit-exact and floating-point models, and the cases they generate (model/, tests/cases).
- The whole RTL at full size (rtl/), and the self-checking bench of twelve runs, passing at
  ENGINES = 2 and 4, with coverage and mutants.
- Constraints by mode (constraints/) and the flow through placement with timing repair (flow/),
  with CI holding the placed design to its constraints, taps and floorplan rules.

Open:

- Clock tree within 350 ps of insertion and 80 ps of skew (R005 to R007); detailed routing, which
  stops on the off-grid pins of the flipped south macros (R007); fill, GDS and views, and a whole
  sign-off run in both modes (signoff/pending lists what is known to miss). Scan chains are
  stitched by a stage of the flow, not yet in CI's placed database.
- signoff's rtl check fails on the placed netlist against the RTL, while equiv (synthesised against placed) and gate-level simulation pass; the cause is open (doc/verification.rst).
- Own scripts for global route against extraction and CTS-to-sign-off slack, the scan shift
  simulation and the four-state reset simulation. The clock insertion and skew check and the SLVT
  share check exist (scripts/clock_tree_check.tcl, `make check-slvt`), each seen to fail on a bad
  input; they wait for the final netlist.
- Six surviving mutants that change nothing a check of the specification can see (doc/verification.rst).

## Running it

The test command, which CI runs:

    make ci

It regenerates nothing: it checks the model and the committed cases, runs signoff on the RTL
(`--only lock,design,bench,coverage,mutants`), runs the flow through global placement with its
checks, runs `signoff run --early` on the placed database and the floorplan check. It takes about
25 minutes on 15 cores.

Other targets: `make bench-engines4` (the bench with 4 engines), `make flow-place` (placement with
timing repair), `make flow-synth-compare` (cell counts of both sizes), `make cases` (regenerate
tests/cases from the model), `make picture`.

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
| tests/cases/ | generated inputs and expected outputs, and the floorplan check's bad case |
| constraints/ | SDC by mode |
| flow/ | the Tcl flow library (flow/lib) and the block's settings (flow/decon), driven by make |
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification and notes (reStructuredText) |
| runs/ | table of runs and their records |

Each figure above names the run and the commit it comes from; the runs are recorded in runs/.
