Verification
============

The block is checked against two models written from the specification before the RTL. The
bit-exact model (model/decon_bitexact.py and model/stream.py) follows Datapath arithmetic and
Interface bit for bit; the floating-point model (model/decon_float.py) computes the same function
in exact arithmetic and gives the reference for the accuracy target. ``model/gen_cases.py`` writes
every input and expected output under tests/cases, and ``make check-model`` runs the model's own
checks and confirms that the committed cases are what the generator makes.

Top-level bench
---------------

decon_tb was written from the specification, not from the RTL. It drives s_axis as the DMA does,
checks every block on m_axis bit for bit against the bit-exact model, and checks the AXI4-Stream
rules on both ports, no transfer while a reset acts, tlast on every sixteenth beat and a watchdog
in every run. signoff runs it on the RTL (``make bench``, with coverage and mutants); ``make
bench-engines4`` runs the same twelve runs with ENGINES = 4.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - test=workload
     - stripe of W = 512, three bands, full configuration, m_axis always ready; prints
       ``cycles_per_pixel`` and ``pixels_within_1lsb_pct`` and gives the activity for power
   * - test=config
     - configuration packets of every kind between tiles
   * - test=backpressure
     - long and random back-pressure on m_axis; tile-by-tile back-pressure on s_axis
   * - test=malformed
     - every malformed packet of Interface, with its outcome and status_error
   * - test=width8
     - stripe of W = 8
   * - test=reset_core
     - rst_core_n alone in mid-tile, in mid-OTF and with a beat held on m_axis; restart with and
       without a header, first header offered in the first cycle after the reset
   * - test=reset_out
     - rst_out_n alone in mid-traffic, and with the block idle and the FIFO pointers not at zero
   * - test=reset_both
     - both resets together and overlapping
   * - test=reset_min
     - each reset and both at the minimum length, from the start state and swept over every cycle
       of a block's write and read across the clocks
   * - test=saturation
     - the review's case R12, outside the legal range on purpose
   * - test=flatfield
     - flat stripes with unity OTF: output equal to input on every covered pixel
   * - test=drain
     - a stripe ending with no following tile and an OTF packet behind it

Each check of the bench was seen to fail on a planted fault (``make -f tb/Makefile.bench
bench-selftest``: nineteen faults and an expected file with one pixel changed). Four of the
faults, on the first edge of a reset, were seen to fail only against a behavioural stand-in of
the block, since the RTL meets them. Verilator simulates two states, so the bench's checks for
unknown values are not exercised there.

Every unit also has a bench of its own under tb/unit, with its own reference, each seen to fail
on a planted fault.

Accuracy over the legal ranges
------------------------------

The top-level bench is locked, so the accuracy target beyond the workload is judged by ``make
check-accuracy`` (in CI). It runs the whole block at both grades (tb/unit/top_smoke_tb.sv, m_axis
always ready) on the generated cases wideblur, lens, flatlens, targets, checkers and haloboxcar, checks every beat bit for
bit against the bit-exact model and fails when fewer than 99.9% of the pixels are within 1 LSB of
the floating-point model. The wide-blur case holds lenses whose gain lies above 1 at the bins of the
window's own spectrum, each at a largest gain of 3.991 to 3.9999:

.. list-table::
   :header-rows: 1

   * - stripe
     - window
     - lens
     - g
   * - flat at 4095 and at 3072, 64 x 16
     - sine-squared
     - Gaussian of 3 pixels, all twelve zones
     - 2234
   * - flat at 4095 and at 3602, 64 x 16
     - 1 for n = 0 to 3 and 12 to 15, 65535 for n = 4 to 11
     - Gaussian of 1 pixel
     - 131
   * - scene of the workload's kind, 96 x 16
     - sine-squared
     - Gaussian of 3.5 pixels
     - 10561
   * - scene, 96 x 16
     - sine-squared
     - Gaussian of 1 pixel, point spread function 4 pixels off centre
     - 131
   * - scene, 96 x 16
     - 1 and 65535, as above
     - Gaussian of 1 pixel
     - 131

The lens case holds two lenses with a halo, ``H = c + (1 - c) exp(-2 pi^2 sigma^2 (fr^2 + fc^2))``
with imaginary part 0, at g = 16 in every noise entry and the sine-squared window. Each lens sees a
stripe of point sources of 20,000 over a dark field of 150 (one at every row 3 and column 5 mod 8,
blurred by the lens, 3 LSB of noise, clipped to 12 bits, so the core of every source saturates)
and the scene generator's natural stripes of seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - lens
     - c
     - sigma
     - largest gain
     - stripes
   * - A
     - 0.3
     - 3 pixels
     - 3.31
     - sources 64 x 32, natural 256 x 32 (seeds 1, 2, 3)
   * - B
     - 0.25
     - 2 pixels
     - 3.88
     - sources 64 x 32, natural 256 x 32 (seeds 1, 2, 3)

The flat-lens case holds flat stripes of 64 x 32 through Gaussian lenses at the least g that gives
a largest gain of 4 (``H = exp(-2 pi^2 sigma^2 (fr^2 + fc^2))``, imaginary part 0). These are the
inputs whose partial sums in the overlap-add lie farthest from the pixel range:

.. list-table::
   :header-rows: 1

   * - level
     - window
     - sigma
     - g
   * - 4000
     - sine-squared
     - 4 pixels
     - 9902
   * - 3500
     - boxcar (1 four times, 65535 eight times, 1 four times)
     - 3.5 pixels
     - 10561
   * - 3700
     - boxcar
     - 3 pixels
     - 2234
   * - 3900
     - boxcar
     - 6 pixels
     - 33072
   * - 4000
     - boxcar
     - 4.3 pixels
     - 7848

The targets case holds stripes of 128 x 32, each scene blurred by the lens's own PSF with 3 LSB of
Gaussian noise and rounded and clipped to 12 bits:

.. list-table::
   :header-rows: 1

   * - scene
     - lens
     - window, g
   * - bars of period 24 between 50 and 3700
     - halo lens B
     - sine-squared, 16
   * - bars of period 32 between 100 and 4000
     - halo lens B
     - sine-squared, 16
   * - checkerboard of 20 pixel squares between 100 and 3900
     - halo lens B
     - sine-squared, 16
   * - dark parts of 3 to 30 pixels at 150 on a backlight of 4000
     - halo lens B
     - sine-squared, 16
   * - bars of period 32 between 100 and 4000, and of period 24 between 50 and 3700
     - halo lens A
     - sine-squared, 16
   * - bars of period 24 between 0 and 4095
     - Gaussian of 1 pixel
     - sine-squared, least g for a gain of 4
   * - natural stripe lifted by 1600
     - Gaussian of 4 pixels
     - sine-squared, 9902
   * - natural stripe lifted by 1000
     - Gaussian of 3.5 pixels
     - boxcar, 10561

The checkers case holds stripes of 64 x 32 at the least g for a gain of 4, where g s^2 is most of
the filter's denominator, so the Laplacian table's step shows in the gain of most bins:

.. list-table::
   :header-rows: 1

   * - scene
     - lens
     - window
   * - checkerboard of 10 pixel squares between 100 and 3700
     - Gaussian of 4 pixels
     - sine-squared
   * - checkerboard of 16 pixel squares between 100 and 3700
     - Gaussian of 4, 6 and 3.5 pixels
     - boxcar, sine-squared, boxcar
   * - checkerboard of 14 pixel squares between 137 and 3677
     - Gaussian of 0.72 pixels down the columns and 5.44 along the rows
     - sine-squared
   * - bars of period 20 between 45 and 3792
     - Gaussian of 1.09 by 5.82 pixels
     - boxcar
   * - checkerboard of 10 pixel squares between 90 and 3889
     - Gaussian of 4 pixels centred 3 pixels down
     - boxcar

The halo-boxcar case holds five natural stripes of 64 x 32 lifted by 1005 to 1535 through halo lens
A at g = 16 and one lifted by 598 through the Gaussian lens of 4 pixels at g = 9902, all with the
boxcar window, whose spectrum puts a gain above 3 on most bins, so the step of the inverse column
output shows.

The bit-exact model and the RTL of both grades give 100% on the flat-lens, checkers, wide-blur and
lens cases, 99.997% on the targets case and 99.992% on the halo-boxcar case, no pixel more than 2
LSB off. The arithmetic of release 2.4 (commit a692e3f, Laplacian table at 2^-12 and 16-bit parts
for every inverse column frame) gives 88.93% on the checkers case (up to 4 LSB off) and 99.79% on
the halo-boxcar case in its bit-exact model.

On release 2.1's arithmetic every source came out 0 (the floating-point model gives 11,926 and
12,994 before the clamp), and its bit-exact model gave 99.62% of the case's 53,248 pixels within
1 LSB; the RTL of commit af5b13d fails the case bit for bit on both grades. With the offset codes,
the forward row shift per block, the 18-bit shares and the coded line store, the model gives
99.9925% on the lens case and 99.9885% on the wide-blur case, with no pixel more than 2 LSB off, and
100% on the workload.

On commit 9ea1cf0, which carries the arithmetic of the checkers, halo-boxcar and wide-lens cases,
``make bench`` passes on both grades. decon reads 100% of lines and 99.6% of branches, and its
mutants are caught 29 of 30 over all modules and 16 of 20 in control logic. The grade reads 99.7% of
lines and 99.2% of branches, the lines not reached being the inverse engine's share saturation
(rtl/decon_fft16.sv:482 to 485), which no case of the grade drives, and its mutants are caught 30 of
30 and 16 of 20. The survivors are those of the tables below, at rtl/decon_stage_sequencer.sv:37 and
38, rtl/decon_filter.sv:453 and 136, rtl/decon_transpose.sv:344 (the forward transpose's offset
code, below) and, on the grade, rtl/decon_transpose.sv:71. A first draw on the new forward row rounding
left one more survivor on decon: rtl/decon_fft16.sv:553, bit 0 of the imaginary part's quarter sum
inverted at exponent 3. Exponent 3 on the imaginary part of bins 9 to 15 needs an offset share of
over 16,384 pixels there, which no tile of the cases reached, so the highgain case gained twelve
short stripes whose first pixel alone is 4095, through a window of 1 in its first half; test=
backpressure then catches the mutant, and ``tb/unit/run_top_smoke.sh case:highgain`` fails on a
copy with it on both grades.

On commit 2fb5039 (CI on a clean clone) signoff's bench, coverage and mutants pass on both grades:
100% of lines and 99.6% of branches on decon, 99.7% and 99.2% on the grade, and 28 of 30 mutants
over all modules and 15 of 20 in control logic caught on decon, 29 of 30 and 15 of 20 on the grade.
The survivors of the tables below recur, now at rtl/decon_stage_sequencer.sv:37 and 38,
rtl/decon_ola.sv:253 and 138, rtl/decon_filter.sv:433 and 135 and rtl/decon_transpose.sv:71, and
one is new on both grades: rtl/decon_transpose.sv:313, the forward transpose's offset code taken on
every row write but the first of row 15 instead of on that write alone. Read from the RTL, the code
is used only by the filter exponent's bound during row 15's writes and two edges after them, and
the window's tile_offset holds the tile's own code from its last pixel until the next tile's last
pixel, which in both grades comes only after row 15 of the tile has been written (a tile takes at
least 256 edges to pass the window, and each row reaches the transpose fewer edges than that after
it leaves the window). Every load that the mutant adds within row 15 takes the same code, and no other load
is read, so no input shows it at a port. The mutant was not
rebuilt and run by hand.

On commit 08c7282, which starts the grade's inverse column engine eight advances ahead in place of
the pad after the filter (plan, Four-engine grade), ``make bench GRADE=decon_e4`` gave the grade
the same coverage (99.7% of lines, 99.2% of branches) and the same mutant figures and six
survivors, and decon's synthesised netlist is byte for byte the one of commit 2fb5039. The new
assertion (a column frame's first sample at the inverse column engine's block start) fails in the
smoke test's broken copies column_phase and engine_latency (``tb/unit/run_top_smoke.sh bad``,
which is run by hand and not in CI; every one of its seven copies failed).

On the RTL of commit 21c93f7, which saturated the filter output, the inverse engines' outputs and
the overlap-add sums, 71.27% of the wide-blur case's 8,704 pixels were within 1 LSB on both grades,
with pixels up to 2,064 LSB off. ``make check-accuracy-bad`` shows
the check failing on a reference with one pixel in 200 moved by 2 LSB.

Coverage and mutants
--------------------

On the RTL before the FIFO pointer change (commit a0c19b2), signoff measured 99.9% of lines and
99.3% of branches, and the benches caught 28 of 30 mutants over all modules and 16 of 20 in
control logic. Six mutants survived. Each was rebuilt by hand in a scratch copy and run through
all twelve runs with a monitor on every port, from a zero start and from two random starts:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - finding
   * - rtl/decon_stage_sequencer.sv:37, stage C ``count == 255`` bit 2 inverted
     - stage C ends its idle frame four cycles early
     - changes only how many cycles the block takes to restart after it has run empty; data,
       order and whole blocks are unchanged. Interface does not fix that restart time, so no
       check of the specification can catch it.
   * - rtl/decon_ola.sv:230, bank_write[2] stuck at 1 in the enable of u_line2
     - extra reads of a line bank while it is idle
     - no port changes: a read's data is taken one edge after its own read.
   * - rtl/decon_ola.sv:120, segment_last reset value inverted
     - one stage flag keeps a 1 through reset
     - no port changes: the flag reaches the FIFO only with a write of a real sample, which
       comes at least 963 OLA edges after any reset.
   * - rtl/decon_filter.sv:422, in_valid stuck at 1 for the offset sum
     - the offset sum also loads on OTF write edges
     - no port changes: the filter holds only flush samples while an OTF is written.
   * - rtl/decon_filter.sv:131, !tile_bypass stuck at 1 in the OTF read request
     - the OTF macro is read for bypassed tiles
     - no port changes: the read data is overridden in bypass.
   * - rtl/decon_stage_sequencer.sv:38, stage B ``flush_count == 255`` inverted
     - stage B's busy flag falls early
     - no port changes: whenever that flag holds the engines' clock, another term holds it too.

The bench was therefore left as it is; these six stay listed here.

Four-engine grade
~~~~~~~~~~~~~~~~~

The grade decon_e4 is the same RTL with ENGINES = 4, set by the DECON_ENGINES define, and is
judged by the same twelve runs of the bench. In the grade's first bench run on commit 7b9e70a,
signoff measured 99.7% of lines (1,021 of 1,024) and 99.1% of branches (421 of 425), and the
benches caught 29 of 30 mutants over all modules and 16 of 20 in control logic. The lines not
reached give the forward transpose's column exponents 4 and 5 (rtl/decon_transpose.sv:293 to 296).
The branches not reached are the two at that line, the test_mode arm of the reset synchroniser
and the clamp of the window spectrum (rtl/decon_tables.sv:264).

Five mutants survived. Each was rebuilt by hand in a scratch copy of the RTL with
DECON_ENGINES=4 and run through all twelve runs with a monitor on every port and on the mutated
logic, from a zero start, from all ones (with assertions off, as in signoff's mutant runs) and
from two random starts. Every run passed, and every port and the output FIFO's write stream were
the same as on the unmutated RTL at every edge of both clocks:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - finding
     - test that would catch it
   * - rtl/decon_ola.sv:230, bank_write[2] stuck at 1 in the enable of u_line2
     - u_line2 is also read on every OLA edge on which it is idle (50,224 accesses in place of
       3,840 in test=workload)
     - no port changes: a bank's read data is taken into line_data on the next edge, and a sum
       is written back or sent only for a half row that read its own bank two edges before
       (update and emit imply a read). The extra reads only cost power.
     - none, since no input shows it at a port
   * - rtl/decon_transpose.sv:63, write_valid stuck at 1 in the write enable of u_inv_transpose
     - none seen: write_enable never differed in any run
     - no port changes. In this grade write_valid is stage B's advance and write_real is the
       inverse column engine's output tag, whose clock runs only with that advance or in reset,
       which clears the tag. Stage B stops only after 256 flush samples, and a real sample leaves
       the 78 advances from the transpose read to that output long before, so write_real is never
       high while write_valid is low.
     - none, since no input shows it at a port
   * - rtl/decon_ola.sv:120, segment_last reset condition inverted (as drawn, at stage 2 alone)
     - segment_last[2] keeps its value through a reset, and a flag held there reaches block_last
       on the third OLA edge after the reset (16 resets in test=reset_min from a zero start)
     - no port changes: block_last enters the FIFO only with a block write, and the flag is gone
       on the fourth OLA edge. The first block write after any reset needs a real sample through
       the inverse transpose read and the inverse row engine, at least 30 OLA edges later (931 in
       these runs).
     - none, since no input shows it at a port
   * - rtl/decon_filter.sv:422, in_valid stuck at 1 for the offset sum
     - offset_re_sum also loads on filter clock edges without an advance (OTF writes while stage B
       is stopped); it never changed value in the runs
     - no port changes. Stage B stops only after 256 flush samples, so on such an edge the filter
       holds only flush samples, and bin_count, which moves only with real samples, has left
       window_row and window_column on the bins whose sum offset_re_sum already holds. A changed
       sum could only reach a flush sample, whose result is forced to zero, and the next advance
       reloads it from the same stage 6 registers.
     - none, since no input shows it at a port
   * - rtl/decon_filter.sv:131, !tile_bypass stuck at 1 in the OTF read request
     - the OTF macro of a bypassed tile's zone is read. The read data changed only in
       test=malformed (2,304 samples), since every other bypassed tile has a zone from 12 to 15,
       which selects no macro.
     - no port changes: in bypass the gain is forced to 512 and the product shift to 8, so no
       read data reaches the result, and an OTF packet waits for filter_idle, so the extra read
       never meets an OTF write.
     - none, since no input shows it at a port

No test at the ports can catch these five, so the bench stays as it is and they stay listed here.
The runs reached the internal change of the first, third and fifth, while the second and fourth
changed nothing in any run. That no input at all can change a port rests on the reasoning in
the table, because signoff's proof settled none of the five.

Gate-level simulation
---------------------

signoff's gatesim runs every bench run on the synthesised netlist and on the final netlist, each
from three random starts and from all ones. On the routed layout of runs/R009 it passed 24 of 24
items.

Equivalence
-----------

signoff's equiv proves the final netlist equal to the synthesised one, and its rtl check compares
the final netlist with the RTL register by register. The rtl check first failed because synthesis
renumbered the flops of register arrays: memory_share widened 23 arrays and opt_mem narrowed the
output FIFO word from 65 to 49 bits, so flop names no longer followed the RTL's indices (979 RTL
and 459 netlist registers without a partner). Synthesis now maps register arrays to flops before
its generic passes. On runs/R009 both checks pass; the rtl check proves 68 outputs and every macro
input, and rests 67 of 33,858 compare points on 20,000 random cycles, with no difference.

Own checks outside signoff
--------------------------

Each of these is run by ``make signoff`` and was seen to fail on a bad input. A measured miss stands
as open only while signoff/pending lists its key, with its figure. ``make signoff`` runs them and the
views side by side (``make -k -j 4``, two threads a session), and check-clock-tree runs as one target
per mode and corner (check-clock-tree-func-ss to check-clock-tree-out-ff) beside its bad case.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input it fails on
   * - check-floorplan (also in CI)
     - utilisation, aspect, the fixed outline against the limits' die area and aspect, macro edges
       and orientation, halos, keep-outs, pin sides, routing layers, every scan flop stitched with
       one chain from each scan_in port; a rule's miss stands open only while signoff/pending
       lists floorplan_RULE (with _e4 for the grade), so one row excuses one rule of one grade
     - tests/cases/floorplan_bad, checked without the pending list
   * - check-scan
     - a marker and a PRBS15 stretch shifted through all 17 chains of the final netlist in Icarus;
       each scan_out against the chain file's polarity, each chain's length, every flop by name
     - check-scan-bad: two flops of chain 5 swapped in the chain file and chain 9 cut in the netlist
   * - check-xprop
     - the RTL in Icarus from unknown state, both resets, idle and one stripe: no control output
       unknown after reset
     - check-xprop-bad: rst_core_n never asserted
   * - check-clock-tree
     - clk_core insertion delay (350 ps) and skew (80 ps) over every register and SRAM clock pin
       traced from the port, without derates, at SS, TT and FF in func and shift, one corner a
       session, on the extracted layout (Blackthorn-DECON plan, section Clock tree figures)
     - the placed design without a tree, and the placed design in shift with scan_en held at 1
       (sinks without an arrival)
   * - check-slvt-final
     - SLVT share of the final netlist against 32%
     - tests/cases/slvt_bad
   * - check-timing-correlation
     - on the 2,000 worst setup endpoints at SS: global-route path delay against extracted delay
       (5%), and slack lost from the tree to extraction against the CTS-stage margin
     - the tree database with three times the wire RC in place of the extraction
   * - check-bumps
     - the committed IR feed points equal those written from the grid just built
     - the grid of runs/R008, whose core is 0.54 um taller (five more VSS points)
   * - check-layer-rc
     - the per-layer RC fitted again on the final extraction against the committed fit, 5% per figure
     - check-layer-rc-bad: the committed fit with M3's capacitance raised by a tenth
   * - views
     - every hand-off view exists and is not empty, no delivered SDC has a source line or an
       unresolved budget, and each delivered SDC gives the mode SDC's slack at every port alone.
       Every hold model has each clock-to-output arc of its corner's timing model, rising with the
       load, and none later at 10 fF than the timing model's
     - views-check-bad: a views folder with an empty abstract, an SDC with a source line, hold
       models without arcs, and tests/cases/views_bad (a hold arc later than the timing model's
       and one arc left out)

In shift, check-clock-tree removes the case analysis on scan_en, because OpenSTA passes no edge
through a clock gate whose test enable is held at 1, so the shift figures count every sink as the
func figures do.

``make check-xprop-gates`` runs the four-state check on the final netlist with scan_en low. There
scan_out shows the last flop of each chain, often a data register without reset, so scan_out is
judged in the RTL run alone.
