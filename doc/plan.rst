Blackthorn-DECON plan
=====================

Blackthorn-DECON is the constrained least-squares lens deconvolution engine of a machine-vision
camera SoC. It restores lens blur in 16 x 16 tiles of a camera stripe: each tile is windowed,
transformed by a row and a column FFT, filtered per bin by ``X conj(H) / (|H|^2 + gamma |P|^2)``,
transformed back by an inverse column and row FFT, and overlap-added with its neighbours. One tile
enters every 256 cycles of clk_core at 943 ps, and one finished 8 x 8 block leaves on the output
stream. The block is one flat level, ``decon``, in ASAP7 with 12 SRAM macros.

This chapter is the specification of the block's structure, clocking, floorplan and budgets.
What is seen at the ports is in Interface, and the arithmetic in Datapath arithmetic.

Data flow
---------

Every unit moves one complex sample per cycle, and units hand tiles on at tile boundaries.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - macros
   * - decon_ingress
     - s_axis slave, packet parser, configuration writes, tile tag
     - --
   * - decon_tables
     - window and its spectrum, noise table, zone table
     - --
   * - decon_window
     - pixel times w[r] w[c], tile mean
     - --
   * - decon_fft16 (4)
     - 16-point radix-2 single-path delay feedback FFT
     - --
   * - decon_transpose (2)
     - ping-pong transpose, column input and frame L1 (forward), alignment (inverse)
     - 2 x 256x32 each
   * - decon_filter
     - OTF read and zone select, offset spectrum, reciprocal seed and Newton step, complex products
     - 3 x 256x128
   * - decon_ola
     - overlap-add of quarters, 8 x 8 block emission, clamp
     - 4 x 256x64, 64x28
   * - decon_out_fifo
     - clk_core to clk_out FIFO, m_axis master
     - --
   * - wrappers
     - SRAMs, clock gates, synchronisers, reset synchronisers
     - all 12


The engines run in the order forward row, forward column, inverse column, inverse row. The forward
engines take natural order and give bit-reversed order (feedback delays 8, 4, 2, 1); the inverse
engines take bit-reversed order and give natural order (1, 2, 4, 8). The filter works per bin in the
order the forward column engine gives, and the OTF is stored in that order, so no reorder buffer is
needed beyond the two transposes.

The work is split into three stages, each of which starts a tile only when its output has room for
the whole tile:

* Stage A: decon_ingress, decon_window, the forward row engine and the write side of the forward
  transpose. It advances when a pixel of the current tile is available, so a slow DMA only delays it.
* Stage B: the read side of the forward transpose, the forward column engine, decon_filter, the
  inverse column engine and the write side of the inverse transpose. It starts when a forward bank is
  full and an inverse bank is free, and runs 256 cycles without a gap.
* Stage C: the read side of the inverse transpose, the inverse row engine and decon_ola. It starts
  when an inverse bank is full and the output FIFO has room for a block.

Within a stage all units advance together, one sample per advance, and each sample carries a flag
that marks it as part of a tile or as a flush sample. A stage with no next tile, but with samples of
its last tile still inside, runs one empty frame so that the tile leaves. Each engine and unit has
its own clock gate, open while it advances, while it is written by a configuration packet and while
its domain is in reset. The control that counts frames and flags runs on the ungated clock.

Sizing. The parameter ``ENGINES`` is 4 (planned) or 2 (accepted). With 2, one forward engine does
the row pass of tile n + 1 and then the column pass of tile n, and one inverse engine does the column
pass of tile n and then the row pass of tile n - 1. Each engine keeps its direction, the transposes
stay ping-pong, and the tile interval is 512 cycles (8 cycles per output pixel). Both values pass
the bench. Cells were counted at the first synthesis of both (run R001): 113,974 with 4 engines and
97,128 with 2. The value nearer the estimate of 50,000 placed cells is built, which is 2, and the
throughput limit follows it at 8 cycles per pixel.

The estimate was low by about half, so the planned size is taken from the first synthesis instead.
With 2 engines the block is about 97,000 synthesised cells (97,048 in run R011, 10,877 of them
flops) and about 100,000 placed cells (99,976 in run R027). Placement first removes the synthesis
buffers and buffers again, with balanced trees on the nets of more than 400 loads and buffers that
split other nets of more than 20 loads, then the clock tree and hold repair add about 3,400 cells,
826 of them hold buffers (run R027). About 10,900 of the cells are the inverters behind the scan flops, whose only output
is inverted. The cells setting of the limits stays at 100,000, so sign-off's size ratio admits up to
150,000 synthesised cells.

Memories
--------

Every SRAM sits behind a wrapper, and every read data bus is registered beside the macro before
arithmetic. Only the zone select of the OTF stands before its register.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
     - accesses per tile
   * - forward transpose
     - fakeram7_256x32
     - 2
     - one tile, a 2-bit exponent and 15-bit real and imaginary mantissas per sample
     - 256 writes to one bank, 256 reads from the other
   * - OTF
     - fakeram_256x128
     - 3
     - 256 bins, four zones of 16-bit complex H
     - 256 reads of one macro
   * - inverse transpose
     - fakeram7_256x32
     - 2
     - one tile, 16-bit real and imaginary per sample, or one 32-bit real value for bins kc 0 and 8
     - as the forward transpose
   * - line store
     - fakeram_256x64
     - 4
     - coded 16-bit sums of eight lines of 512 pixels, four per word
     - 32 reads, 32 writes
   * - quarter store
     - fakeram7_64x28
     - 1
     - previous tile's lower right quarter, one 18-bit share and 3 high bits of a three-share sum per word
     - 128 reads, 128 writes


Zone z lives in OTF macro z / 4, field z mod 4, and only that macro is enabled. A zone is written
one bin at a time by read-modify-write, because the macros have no write mask; a configuration packet
is not accepted while a tile is still to pass the filter, so a write never meets a read.

For a tile at column x0, decon_ola works on its stores as follows. In rows 0 to 7 it reads columns
x0 to x0 + 7 of the line store and the quarter store's high bits, adds the tile's upper left quarter
and sends the block, and it reads columns x0 + 8 to x0 + 15, adds the upper right quarter and writes
the sums back, their low bits to the line store and their high bits to the quarter store. In rows 8
to 15 it reads the previous tile's lower right quarter from the quarter store, adds the lower left
quarter and writes the code of the sum into columns x0 to x0 + 7, and it writes its own lower right
quarter to the quarter store. In the first band nothing is read from the line store or sent. The
line store holds exactly 512 columns, so columns outside the stripe are not stored. Word address and
bank follow from the column group (x / 8), the row and the half-block, so that the accesses of one
tile row fall on different banks.

The quarter store has one port and is read in the left half of every tile row and written in the
right half, one sample per cycle. Each write puts back the half of the word that it does not change,
taken from the read of the same word eight samples before, and the writes lag their samples by
exactly as many cycles as the reads, so the port is busy in every cycle of a row and never twice.
The line store keeps only two-share sums in its code and the low bits of exact three-share sums
(Datapath arithmetic, Overlap-add and output).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - clk_core
     - 943 ps in func, 10 ns shift
     - south edge at the southwest corner, from the clock generator beside the block
     - every unit but the read side of decon_out_fifo
   * - clk_out
     - 1.667 ns in func, 10 ns shift
     - east edge, beside m_axis
     - read side of decon_out_fifo, m_axis


The clocks are asynchronous. The only data crossing is decon_out_fifo: Gray-coded pointers through
two-flop synchronisers, and FIFO words written in clk_core and read in clk_out once the synchronised
write pointer shows them. Both pointer buses and the FIFO words are bounded by
``set_max_delay -ignore_clock_latency`` of one clk_core period (943 ps in func, 10 ns in shift) with
``set_false_path -hold``, because the write pointer moves every 943 ps and a longer bound would let
two of its changes be in flight at once. The FIFO has no clock gate, so both pointers and their clear
logic run on the free clocks.

Each domain has its own active-low reset, synchronised into its own domain and into the other. Every
register but the synchronisers' has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Both FIFO pointers are cleared while either reset acts, the beat on m_axis sits in
an output register that completes under rst_core_n alone, and s_axis_tready and m_axis_tvalid are
gated with their domain's synchronised reset. Interface gives each reset's effect and minimum length.

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are 1, both clocks come from the
tester at 100 MHz, and chains never mix domains, so no lockup latch is needed. The flow repairs with
one SDC in which scan_en and test_mode are free, so that shift paths are timed through the clock
gates; only the sign-off mode SDCs hold them by case analysis. The chains are stitched after
placement, about 675 flops each: 16 on clk_core and 1 on clk_out (10,877 flops over the 17 scan
ports; the first estimate gave about 500). The clk_core chains differ by at most five flops and
follow the clock tree's taps, taking each tap's registers in a row, so that a shift path joins two
taps only where a chain passes from one tap to the next. No chain ends on a synchroniser's first
stage.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, at 54% starting utilisation (cells, taps and
macros of the synthesised netlist over the core). The outline was sized from the first full
synthesis with 2 engines (11,684 um^2 of cells, 8,515 um^2 of macros and the taps, run R011) and
snapped to 0.432 um in x (site, M1, M3 and M5 pitches) and to pairs of rows in y. It is fixed at RTL
freeze as figures of the block's settings, so that no later synthesis moves it: a core of
245.808 x 153.360 um inside a 2.16 um margin, a die of 250.128 x 157.680 um (39,440 um^2, 1.586:1).
The limits hold the die to 39,441 um^2 and a width over height of 1.55 to 1.65, and the floorplan
check in CI holds the die to both and to the fixed figures.

The data runs west to east, and each macro sits beside the units that use it:

::

      N  scan pins
        +------------------------------------------------------------+
        | [FT0|FT1]  [OTF0] [OTF1] [OTF2]  [IT0|IT1]                  |
        |  row FFT    fwd col FFT  filter   inv col FFT  inv row FFT  |
        |  window                                       ola           | E  m_axis,
        | ingress                        [LB0|LB1] [LB2|LB3] [Q] fifo |    clk_out
        +------------------------------------------------------------+
      S  clk_core at the corner, s_axis pins, status_error

The transposes and OTFs stand flush with the north edge, and the line and quarter stores flush with
the south edge in the east half, clear of the 84 um OTFs (a south row under them would leave about
6 um between the rows). Macro pins lie on one vertical edge, so transpose and line store pairs stand
back to back with their pins facing the channels beside them, and each macro is turned so that its
read data pins are at the end nearest the core's centre. Channels are sized for the pins; hold
buffers and the placer are kept out of channel mouths by soft blockages. Every macro has a halo, and
rows beside a macro are wide enough for taps.

The clock enters at the southwest corner. A trunk of BUFx16f repeaters, one every 100 um, runs
east along the south edge and north to the core centre, and a four-level H-tree of BUFx16f gives 16
leaf points, one at the centre of each sixteenth of the core. Each clock domain (the free clock and
each unit's gated clock) is split by the leaf region that its registers lie in, in groups of at most
120 registers, and each group gets a tap at its leaf point: a BUFx5 on the free clock, or the unit's
clock gate or a copy of it (ICGx5) on a gated one. The ICGx5 and the BUFx5 have delays within 1 ps of
each other from 4 to 20 fF at every corner, so gated and free branches pass the same stages. The
tree builder runs only below the taps. The SRAM clock pins and the groups of fewer than 12 registers
get branches of their own with the same stages: a tap at their leaf point, a buffer halfway and a
buffer at the load. The trunk and the H-tree have a double-spacing rule at the default width, since
the kit's width tables allow no double width on M4 to M7, and they route on the clock layers (M4 to
M7) because the router takes one layer range for every clock net. Signals use M1 to M7; the grid has M1 and M2 rails,
M5, M6 and M7 straps (M7 joins the horizontal M6 to the horizontal M8), an M8 and M9 mesh, and an M5
grid over each macro's M4 supply pins. IR drop is judged at the SoC's bump array over the block: each
rail has a 16 um bump on a 50 um pitch, VDD and VSS offset by 25 um, and each bump feeds the M9
straps at points inside its pad. The macro powers are the requirements' (20.1 mW in all); with the
logic's, about 45 to 50 mW was planned over 0.028 mm^2. Run R011 measured 83.5 mW on the workload
over 0.039 mm^2 (44.0 mW of it in the SRAMs), and the grid holds the 17.5 mV limit at that power.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - clk_core setup at SS (ps)
   * - period
     - 943
   * - setup uncertainty
     - 28
   * - clock-to-output and setup of an LVT scan flop (SDFHx1_ASAP7_75t_L)
     - about 110
   * - 5% derate on data and the uncommon clock path
     - about 50
   * - placement-stage margin
     - 75
   * - left for logic and wire
     - about 680


A macro read gives data 218 ps after the clock in the typical-only view, 240 ps with its 10% derate,
so the zone select and the register beside the macro fit in what remains. The one-sample feedback
stage of each engine, every multiplier stage and the reciprocal and Newton stages were planned to fit
in 710 ps at placement, with a 45 ps margin. The margin is now the 75 ps that run R017 measured
(Stage margins in the flow's manual), and placement ends some 20 ps short of it at the filter's
multipliers, which the clock tree and global route stages then repair to their own margins. Flops stay LVT, so the SLVT share is left for logic.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - clk_core insertion delay
     - 350 ps, every corner
     - project script
   * - clk_core skew
     - 80 ps, every corner
     - project script
   * - static IR drop
     - 2.5% per rail (17.5 mV at 0.70 V)
     - signoff
   * - SLVT share
     - 32% of cells at most
     - project script
   * - global route against extraction
     - path delay within 5%, 2,000 worst setup endpoints at SS
     - project script
   * - slack lost from CTS to sign-off
     - within the CTS-stage margin
     - project script
   * - throughput
     - 4 clk_core cycles per output pixel (8 with ENGINES = 2)
     - bench figure cycles_per_pixel
   * - accuracy
     - 99.9% of pixels within 1 LSB of the floating-point model
     - bench figure pixels_within_1lsb_pct


The clock trunk gets at most 120 ps of the insertion budget, and the tree and gates the rest.

Clock tree figures
~~~~~~~~~~~~~~~~~~

The insertion delay and skew limits of clk_core apply to the tree itself. They are measured on the
extracted layout at SS, TT and FF, in func and in shift, from the arrival of the rising edge of
clk_core at each sink, counted from the clk_core port. The arrivals are taken without the on-chip
variation derates, because sign-off's setup and hold checks already apply 5% OCV with common-path
pessimism removal, and a derated tree figure would count that variation twice.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - sinks
     - every register clock pin and every SRAM clock pin reached from the clk_core port through
       buffers, inverters and clock gates, traced in the netlist
     - every sink has an arrival
   * - insertion delay
     - latest late arrival at one corner, extracted parasitics, no derates
     - 350 ps at every corner
   * - skew
     - insertion delay minus the earliest early arrival at the same corner, no derates
     - 80 ps at every corner
   * - derated skew
     - late-derated latest arrival minus early-derated earliest arrival, without common-path
       pessimism removal
     - none, reported only
   * - arrival histogram
     - sinks in each 10 ps of late arrival
     - none, reported only


The early arrival differs from the late one without derates because the Liberty gives a flop's
clock pin a range of capacitance (0.34 to 0.46 fF at SS), so the earliest sink is taken early. A
clock gate's clock pin is a node of the tree, not a sink, and a tree cell whose output drives
nothing (a dummy load of the tree builder) is neither. A tree net that reaches any other pin fails
the measurement, as does a sink without an arrival. Each corner is timed in a session of its own,
because OpenSTA gives a pin's arrival as the worst over every corner loaded.

The tree is the same in both modes. In shift the case analysis on scan_en is removed for this
measurement, since OpenSTA passes no edge through a clock gate whose test enable is held at 1.
Sign-off times shift with scan_en held.

Four-engine grade
-----------------

The grade decon_e4 is the planned configuration, ENGINES = 4, built from the same RTL beside decon.
Each pass has an engine of its own (forward row, forward column, inverse column, inverse row), a
tile starts every 256 cycles and an output pixel leaves every 4 cycles. The bench is one file for
both grades and overrides no parameter, so the grade sets ENGINES through the define
``DECON_ENGINES`` that decon.sv takes as the parameter's default (2 when it is not defined). The
grade's design description (designs/decon_e4.json) carries the define, and synthesis, the bench,
equivalence and the flow all read it from there. decon's synthesised netlist is unchanged by the
define (run R028).

Ports, clocks, modes, port budgets, constraints, pin sides, macros and their rows are decon's. The
grade synthesises to 114,168 cells (12,925 flops, 13,751 um^2 of cells, run R028). Its outline
follows the same rule from that synthesis: 54% starting utilisation and 1.6:1, snapped as decon's,
which gives a core of 257.904 x 160.920 um and a die of 262.224 x 165.240 um (43,330 um^2,
1.587:1) within the grade's limits of 43,650 um^2 and 1.55 to 1.65:1. The macro rows are spaced
from the core edges by their pin channels as in decon, so every macro stands where it stands in
decon and the wider core adds logic area in the middle and the east. The placer puts the forward
column engine in decon's forward engine's place, west beside the forward transposes, and the
forward row engine east of it under the OTFs; the inverse column engine takes decon's inverse
engine's place east of the inverse transposes, and the inverse row engine lies in the east beside
the overlap-add (median register positions of run R030's placement).

The forward and inverse column engines of stage B advance together. A column frame leaves the
filter 40 advances (ENGINE_LATENCY + FILTER_LATENCY) after it enters the forward column engine, so
the inverse column engine's count starts at 8 after reset (COLUMN_PHASE in decon.sv), which puts
every frame on its block boundaries with no register between the filter and the engine. decon,
whose engines take both passes of a tile, pads the filter output by four stages instead. An
assertion in decon.sv holds each column frame's first sample at the inverse column engine's block
start, and the smoke test's broken copy with COLUMN_PHASE one off fails on it
(``tb/unit/run_top_smoke.sh bad``). Without the pad of eight 42-bit stages that stood there before
commit 08c7282, the grade synthesises to 118,084 cells and 55.00% at the floorplan, against
121,000 and 55.68%.

The grade's workload draws about twice decon's logic power, since each unit handles a tile twice as
often, on a die 10% larger under the same bump array. The grid keeps decon's structure with denser
and wider straps (flow/decon/decon_e4.tcl): M5 and M6 at a 2.7 um pitch, M7 at 5.4 um, and M8 and
M9 straps of 2.0 um, the widest the kit allows, with the M9 offset that keeps two straps of each net
under every bump pad. The grade has its own bumps file (signoff/decon_e4.bumps.toml). The clock
tree, its taps and regions and the scan chains (16 on clk_core and the clk_out chain) follow from
the same scripts, with two settings of the grade's own. The eight last buffers of the distribution
drive between 9 and 39 taps each in the grade, so each of them gets a copy beside it on the same
input for every four taps, which keeps the leaf points' arrivals together, and a tap holds at most
80 registers (run R031). On release 2.0's run of the grade (R033) the skew at SS on the extracted
layout was 55.2 ps, against 81.4 ps in R030 without the copies and 73.8 ps in R031.
