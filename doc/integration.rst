Integration notes
=================

decon is a flat hard block of 250.128 x 157.680 um with one core supply (VDD and VSS, 0.70 V
nominal, 0.63 V at the slow corner) and two asynchronous clocks, clk_core at 943 ps and clk_out at
1,667 ps. Its views are built from the final database by ``make views``. The figures below come
from run R025 (release 1.2, commit ce90665) unless a row names another run.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - note
   * - clk_core, rst_core_n
     - south, west end
     - M5
     - clk_core at the southwest corner, beside the clock generator
   * - s_axis_tdata[63:0], s_axis_tvalid, s_axis_tlast, s_axis_tready, status_error
     - south, west half
     - M5
     -
   * - m_axis_tdata[63:0], m_axis_tvalid, m_axis_tlast, m_axis_tready, clk_out, rst_out_n
     - east
     - M4
     -
   * - scan_en, test_mode, scan_in[16:0], scan_out[16:0]
     - north
     - M5
     -
   * - VDD, VSS
     - over the block
     - M9
     - 21 full-height straps of each rail


Signals use M1 to M7 inside the block, and M8 and M9 carry only power. The abstract covers M1 to M8
over the whole outline, except one track pitch around each signal pin, so the SoC must not route
over the block.

Clocks
------

The clock generator of clk_core stands beside the southwest corner, and the DMA that drives s_axis
launches from the same root. The SoC balances the DMA's registers against the block's clk_core
insertion delay below. The figures are the arrivals at every register and SRAM clock pin from the
clock port on the extracted layout, without derates (Blackthorn-DECON plan, section Clock tree
figures).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, latest (ps)
     - earliest (ps)
     - skew (ps)
     - sinks
   * - clk_core
     - SS
     - 303.8
     - 237.7
     - 66.2
     - 10,812
   * - clk_core
     - TT
     - 245.5
     - 189.8
     - 55.7
     - 10,812
   * - clk_core
     - FF
     - 216.1
     - 165.2
     - 50.9
     - 10,812
   * - clk_out
     - SS
     - 80.9
     - 69.3
     - 11.6
     - 77
   * - clk_out
     - TT
     - 63.4
     - 53.2
     - 10.2
     - 77
   * - clk_out
     - FF
     - 54.8
     - 44.5
     - 10.3
     - 77


The clk_core limits are 350 ps of insertion delay and 80 ps of skew at every corner. clk_out has
no limit of its own. The arrivals at the SRAM clock pins rest on the macros' typical-only timing
and are estimates.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget outside the block (max / min)
     - clock
   * - input stream
     - s_axis_tdata, s_axis_tvalid, s_axis_tlast
     - 425 ps / 0 ps input delay
     - clk_core
   * - input stream ready, status
     - s_axis_tready, status_error
     - 425 ps / 0 ps output delay
     - clk_core
   * - output stream
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast
     - 750 ps / 0 ps output delay
     - clk_out
   * - output stream ready
     - m_axis_tready
     - 750 ps / 0 ps input delay
     - clk_out
   * - scan, shift mode at 100 MHz
     - scan_in, scan_out
     - 3 ns / 0 ps
     - clk_core (chains 0 to 15), clk_out (chain 16)
   * - resets
     - rst_core_n, rst_out_n
     - asynchronous, bounded inside by one period of each clock
     - none


The mode SDCs count each budget from the clock arrival at a register near the mean of the tree, so
a budget is seen from the SoC's side of the ideal clock. Every input is characterised with a
BUFx4_ASAP7_75t_L driver and every output with a 10 fF load. clk_core and clk_out are asynchronous,
and no path between them needs a constraint at the SoC level.

Resets
------

Each reset is active low, asynchronous at the pin and synchronised inside into both clock domains
by two-stage synchronisers, so the logic behind a port is in reset from the third edge of its clock
after the pin falls. rst_core_n and rst_out_n must each be held low for at least 8 cycles of
clk_core and 4 cycles of clk_out (7.5 ns in func, 80 ns in shift), and the first transfer may occur
on the third edge of each clock after the pin rises. Either reset may be asserted alone, and the
block completes or drops the beat on m_axis as Interface, section Resets, states. The DMA's
stream master is reset with rst_core_n and starts again with a header.

Power and IR drop
-----------------

Static IR drop inside the block is held to 2.5% per rail with the SoC's bump array over the block:
16 um bumps on a 50 um pitch, the VDD bumps at (25 + 50i, 25 + 50j) um from the block's origin and
the VSS bumps 25 um further in x and y. Each bump feeds every M9 strap of its net under its pad, at
points 4 um apart along the strap (signoff/decon.bumps.toml, written from the grid by
scripts/bump_sources.tcl). The block uses 1.83% (12.8 mV) on VDD and 2.03% (14.2 mV) on VSS of its
2.5% share of the SoC's drop. An SoC whose bumps lie elsewhere over the block must repeat the
analysis.

Power on the workload is 84.8 mW: 15.9 mW of clock, 1.8 mW of leakage at the typical corner, and
44.0 mW in the SRAMs. The SRAM figure counts both the macros' Liberty power and the specification's
20.1 mW (1.2 mW per 256x32, 2.5 mW per 256x128, 1.8 mW per 256x64, 0.6 mW for the 64x28), so it is
an estimate that rests on typical-only models and is high rather than low.

Test
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 17, stitched by placement after detailed placement
   * - chains 0 to 15
     - scan_in[15:0] to scan_out[15:0], clk_core, 675 or 667 flops each
   * - chain 16
     - scan_in[16] to scan_out[16], clk_out, 69 flops
   * - shift
     - 100 MHz on both clocks, scan_en = 1, test_mode = 1
   * - capture
     - scan_en = 0, test_mode = 1
   * - chain order and polarity
     - decon_scan_chains.txt among the views


The ASAP7 scan flop has only an inverted output, so each chain's polarity between scan_in and
scan_out is given in decon_scan_chains.txt. With scan_en at 1 every clock gate is open. With
test_mode at 1 the synchronised resets are replaced by the pins, so the tester controls them.
Chains never mix the two clock domains, so no lockup latch is needed.

Hand-off views
--------------

``make views`` writes the views of the final database into the flow's ``views`` folder. None is
kept in the repository. Every timing view is written in a session with one corner loaded.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - source
   * - layout
     - decon.gds
     - the final GDS stream, copied
   * - abstract
     - decon.lef
     - write_abstract_lef on the final database, obstructions redrawn
   * - timing models
     - decon_ss.lib, decon_tt.lib, decon_ff.lib
     - write_timing_model on the netlist and SPEF, functional SDC without set_driving_cell
   * - hold models
     - decon_hold_ss.lib, decon_hold_tt.lib, decon_hold_ff.lib
     - the timing model of the corner with the earliest clock-to-output timed on the netlist and SPEF
   * - netlists
     - decon.v, decon_pg.v (with VDD and VSS)
     - the final netlists, copied
   * - parasitics
     - decon_ss.spef, decon_tt.spef, decon_ff.spef
     - one extraction, since the platform's extraction rules hold one corner
   * - constraints
     - decon_func_ss.sdc to decon_shift_ff.sdc
     - the mode SDC read with the built tree at one corner, written with resolved budgets
   * - scan chains
     - decon_scan_chains.txt
     - the chain order and polarity written by scan stitching


The delivered SDCs give each budget as a figure against the clock port, so there is one file for
each mode and corner. The first lines of each file name the register and the clock latency the
budgets were taken against.

.. list-table::
   :header-rows: 1

   * - clock
     - func, late / early (ps)
     - shift, late / early (ps)
   * - clk_core at SS
     - 288.2 / 244.1
     - 283.8 / 240.3
   * - clk_core at FF
     - 198.1 / 168.3
     - 198.5 / 168.9
   * - clk_out at SS
     - 84.3 / 70.9
     - 84.3 / 70.9
   * - clk_out at FF
     - 56.7 / 47.8
     - 56.7 / 47.8


Every delivered SDC reads alone in OpenSTA with decon.v and its SPEF, and gives the same worst
setup and hold slack and the same setup and hold slack at every port as the mode SDC, within
0.01 ps. OpenSTA leaves the reference latency out of paths under set_max_delay
-ignore_clock_latency, so each file also bounds the reset ports to the clocked outputs with the
original bound less that latency. write_sdc drops the comments that give each exception's reason,
so the delivered SDCs are views for the SoC and not the block's sign-off input.

Timing models
-------------

The models carry no OCV derate and no input driver. They come from the functional mode, so the scan
ports have no setup or hold arcs, and the lane bits of m_axis_tdata that are tied to zero have no
arcs at all. The SRAM macros have typical timing only. Inside the models they use it at every corner
without the 10% derate of sign-off, so any model figure that involves an SRAM is an estimate.

Each output has one clock-to-output arc in the timing model, its latest delay, which a timer also
takes as the earliest. The hold model of the same corner gives the earliest instead, so the SoC
reads the pair for each corner:

.. code-block:: tcl

   read_liberty -max decon_ss.lib
   read_liberty -min decon_hold_ss.lib

A hold model is its timing model with the 69 clock-to-output arcs replaced (48 bits of m_axis_tdata,
m_axis_tvalid, m_axis_tlast, s_axis_tready, status_error and the 17 scan_out ports). Each table
point is the earliest arrival at the output on decon.v with its SPEF, from the clock port's edge
through the propagated tree and a register, without derates. It is timed in a session with the
corner alone and the model's SDC (the functional SDC without set_driving_cell), with the point's
load on the port, and it is written at that load plus the pin's own capacitance, which a timer adds
to the net. The transition tables hold the slew at the port on the earliest path. Setup and hold
arcs, pin capacitances and the clock tree paths are the timing model's. OpenSTA was run on the pair
with a wrapper that takes s_axis_tready to a port with 10 fF and a propagated clk_core: it times
504.7 ps earliest and 663.8 ps latest at SS and 319.9 and 421.4 ps at FF, the hold model's and the
timing model's arcs.

.. list-table:: Earliest clock-to-output at 10 fF in ps, timing model against hold model (views of run R025's final database)
   :header-rows: 1

   * - outputs
     - SS timing model
     - SS hold model
     - TT timing model
     - TT hold model
     - FF timing model
     - FF hold model
   * - s_axis_tready
     - 651.0
     - 504.7
     - 499.0
     - 386.3
     - 415.4
     - 319.9
   * - status_error
     - 448.3
     - 425.4
     - 346.3
     - 328.7
     - 288.9
     - 274.6
   * - m_axis_tvalid
     - 227.9
     - 170.6
     - 168.4
     - 128.2
     - 135.5
     - 105.1
   * - m_axis_tlast
     - 205.5
     - 195.1
     - 152.0
     - 144.5
     - 121.5
     - 115.8
   * - m_axis_tdata (48 bits)
     - 183.1 to 260.8
     - 172.8 to 249.9
     - 137.1 to 185.4
     - 130.0 to 177.6
     - 110.5 to 142.7
     - 105.2 to 137.0
   * - scan_out (17 bits)
     - 251.7 to 602.2
     - 243.5 to 573.1
     - 186.5 to 457.3
     - 180.2 to 436.0
     - 148.4 to 378.0
     - 143.7 to 360.9


Without the hold models, the SoC would take s_axis_tready as switching 146 ps (SS), 113 ps (TT) and
95 ps (FF) later than it can, m_axis_tvalid 57 ps later at SS, and every other output 4 ps (FF) to
29 ps (SS) later. At 10 fF every arc of the hold models is within 0.07 ps of the
earliest arrival on the netlist. ``make views`` checks that each hold model has every
clock-to-output arc of its timing model, that its delays rise with the load, and that no arc is
later at 10 fF than the timing model's.

.. list-table:: Port arcs in ps, outputs at 10 fF (views of run R025's final database)
   :header-rows: 1

   * - arc
     - SS model
     - SS hold model
     - SS netlist
     - SS netlist, 5% OCV
     - FF model
     - FF hold model
     - FF netlist
     - FF netlist, 5% OCV
   * - s_axis_tdata[0] setup to clk_core
     - -105.5
     -
     - -105.5
     - -86.3
     - -103.1
     -
     - -103.1
     - -90.7
   * - s_axis_tdata[0] hold to clk_core
     - 150.0
     - 150.0
     - 150.0
     - 169.9
     - 133.9
     - 133.9
     - 133.9
     - 146.8
   * - s_axis_tready from clk_core, latest
     - 663.8
     -
     - 664.4
     - 697.7
     - 421.4
     -
     - 422.1
     - 443.2
   * - s_axis_tready from clk_core, earliest
     - 651.0
     - 504.7
     - 504.7
     - 479.5
     - 415.4
     - 319.9
     - 319.9
     - 303.9
   * - m_axis_tready setup to clk_out
     - 457.4
     -
     - 457.4
     - 484.4
     - 236.3
     -
     - 236.3
     - 251.2
   * - m_axis_tready hold to clk_out
     - -19.4
     - -19.4
     - -19.4
     - -12.0
     - 6.0
     - 6.0
     - 6.0
     - 10.6
   * - m_axis_tdata[0] from clk_out, latest
     - 197.5
     -
     - 199.2
     - 209.2
     - 115.6
     -
     - 117.1
     - 123.0
   * - m_axis_tdata[0] from clk_out, earliest
     - 190.4
     - 180.2
     - 180.2
     - 171.2
     - 115.2
     - 110.0
     - 110.0
     - 104.5


The netlist columns time the same arcs on decon.v with its SPEF and the model's constraints, in a
session apart from the hold model's, without derates as the models are written, and with the 5% OCV
of sign-off. The setup and hold arcs of the models equal the netlist's without derates, and OCV adds
5 to 27 ps to them. The earliest clock-to-output of the hold models equals the netlist's. The latest
clock-to-output of the timing models is up to 1.7 ps earlier than the netlist's (m_axis_tdata[0] at
SS), since write_timing_model scales each table with the driving cell's own Liberty table rather
than timing the output net at each load. write_timing_model also leaves the output nets without
their parasitics, so the netlist arcs are timed after the SPEF is read again. Release 1.2's table
was made before that and gave the output arcs 1.2 to 5.7 ps early, and the earliest arc of
s_axis_tready 148 ps (SS) and 97 ps (FF) before the timing model's. Hold at the SoC on paths fed by
the block's outputs is timed with the hold models and the SoC's own derates. The table is made by
``make views-arcs``.
