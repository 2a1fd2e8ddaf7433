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

Gate-level simulation
---------------------

signoff's gatesim ran every bench run on the synthesised netlist and on the netlist of the placed
database of runs/R004 (scan flops swapped in, chains not yet stitched), each from three random
starts and from all ones: 24 of 24 items passed, in 562 s with six cores.

Equivalence
-----------

On the same netlists, signoff's equiv proved the placed netlist equal to the synthesised one. Its
rtl check, which compares the placed netlist with the RTL register by register, failed: 12 output
bits (the constant-zero bits 15:12 of m_axis lanes), 2,560 register next states, among them the
stage C tile counter g_two.c_tiles, and 317 macro inputs did not match, while 979 registers of the
RTL and 459 of the netlist had no partner. The cause is not found yet; it stays open in
signoff/pending.

Own checks outside signoff
--------------------------

``make check-floorplan`` holds the placed design to the floorplan rules (utilisation, aspect,
macro edges and orientation, halos, keep-outs, pin sides, routing layers) and is seen to fail on
the bad DEF in tests/cases/floorplan_bad. The scan rules of that script are skipped, with a
message, until the chains are stitched.

``scripts/clock_tree_check.tcl`` measures clk_core insertion delay and skew over every sink,
SRAM clock pins included, at SS, TT and FF, and fails over 350 or 80 ps; it failed the first tree
of runs/R005, as it should, and passed it with loosened limits. ``make check-slvt`` measures the
SLVT share of a netlist against 32% and is seen to fail on tests/cases/slvt_bad. Both wait for the
final netlist.

Not yet written: the scan shift simulation through every chain, the four-state Icarus simulation
of control outputs after reset, and the scripts for global route against extraction and for slack
lost from the clock tree to sign-off. They need the routed design.
