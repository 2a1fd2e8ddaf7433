Integration notes
=================

decon is a flat hard block of 250.128 x 157.680 um with one core supply (VDD and VSS, 0.70 V
nominal, 0.63 V at the slow corner) and two asynchronous clocks, clk_core at 943 ps and clk_out at
1,667 ps. Its views are built from the final database by ``make views``. The supply, power and
port-arc figures below come from run R046 (release 2.2, commit 2fb5039); the rest come from run R027
(release 1.3, commit c7c56a9), whose hold-model comparison was not made again, unless a row names
another run.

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
     - 306.8
     - 236.3
     - 70.5
     - 10,812
   * - clk_core
     - TT
     - 248.2
     - 188.3
     - 59.8
     - 10,812
   * - clk_core
     - FF
     - 218.7
     - 163.7
     - 55.0
     - 10,812
   * - clk_out
     - SS
     - 73.4
     - 64.1
     - 9.2
     - 77
   * - clk_out
     - TT
     - 57.5
     - 49.4
     - 8.1
     - 77
   * - clk_out
     - FF
     - 49.5
     - 41.7
     - 7.8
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
clk_core and 4 cycles of clk_out (7.6 ns in func, 80 ns in shift), and the first transfer may occur
on the third edge of each clock after the pin rises. Either reset may be asserted alone, and the
block completes or drops the beat on m_axis as Interface, section Resets, states. The DMA's
stream master is reset with rst_core_n and starts again with a header.

Power and IR drop
-----------------

Static IR drop inside the block is held to 2.5% per rail with the SoC's bump array over the block:
16 um bumps on a 50 um pitch, the VDD bumps at (25 + 50i, 25 + 50j) um from the block's origin and
the VSS bumps 25 um further in x and y. Each bump feeds every M9 strap of its net under its pad, at
points 4 um apart along the strap (signoff/decon.bumps.toml, written from the grid by
scripts/bump_sources.tcl). The block uses 1.83% (12.8 mV) on VDD and 2.05% (14.3 mV) on VSS of its
2.5% share of the SoC's drop. An SoC whose bumps lie elsewhere over the block must repeat the
analysis.

Power on the workload is 87.4 mW, 44.0 mW of it in the SRAMs. The SRAM figure counts both the macros' Liberty power and the specification's
20.1 mW (1.2 mW per 256x32, 2.5 mW per 256x128, 1.8 mW per 256x64, 0.6 mW for the 64x28), so it is
an estimate that rests on typical-only models and is high rather than low.

Test
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 17, stitched after placement, the clk_core chains in the order of the clock tree's taps
   * - chains 0 to 15
     - scan_in[15:0] to scan_out[15:0], clk_core, 674 to 676 flops each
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
     - 283.4 / 238.9
     - 287.5 / 242.1
   * - clk_core at FF
     - 205.3 / 173.2
     - 206.0 / 174.6
   * - clk_out at SS
     - 73.0 / 61.6
     - 73.0 / 61.6
   * - clk_out at FF
     - 49.4 / 41.7
     - 49.4 / 41.7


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
408.2 ps earliest and 676.1 ps latest at SS and 264.0 and 437.6 ps at FF, the hold model's and the
timing model's arcs.

.. list-table:: Earliest clock-to-output at 10 fF in ps, timing model against hold model (views of run R027's final database)
   :header-rows: 1

   * - outputs
     - SS timing model
     - SS hold model
     - TT timing model
     - TT hold model
     - FF timing model
     - FF hold model
   * - s_axis_tready
     - 662.2
     - 408.2
     - 508.4
     - 314.8
     - 425.5
     - 264.0
   * - status_error
     - 432.8
     - 409.7
     - 334.3
     - 317.2
     - 280.2
     - 266.3
   * - m_axis_tvalid
     - 217.7
     - 157.8
     - 158.8
     - 117.6
     - 125.9
     - 95.6
   * - m_axis_tlast
     - 188.6
     - 179.9
     - 137.9
     - 131.9
     - 109.2
     - 104.8
   * - m_axis_tdata (48 bits)
     - 176.8 to 233.3
     - 167.5 to 224.2
     - 131.0 to 165.7
     - 124.5 to 159.7
     - 104.9 to 127.4
     - 100.1 to 123.0
   * - scan_out (17 bits)
     - 235.0 to 612.8
     - 227.2 to 586.2
     - 172.9 to 468.6
     - 167.4 to 448.2
     - 137.2 to 389.7
     - 133.0 to 372.8


Without the hold models, the SoC would take s_axis_tready as switching 254 ps (SS), 194 ps (TT) and
162 ps (FF) later than it can, m_axis_tvalid 60 ps (SS) to 30 ps (FF) later, and every other output
4 ps (FF) to 31 ps (SS) later. At 10 fF every arc of the hold models is within 0.08 ps of the
earliest arrival on the netlist. ``make views`` checks that each hold model has every
clock-to-output arc of its timing model, that its delays rise with the load, and that no arc is
later at 10 fF than the timing model's.

.. list-table:: Port arcs in ps, outputs at 10 fF (views of run R046's final database)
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
     - -90.8
     -
     - -90.8
     - -70.0
     - -95.5
     -
     - -95.5
     - -82.3
   * - s_axis_tdata[0] hold to clk_core
     - 136.8
     - 136.8
     - 136.8
     - 158.1
     - 126.1
     - 126.1
     - 126.1
     - 139.9
   * - s_axis_tready from clk_core, latest
     - 630.1
     -
     - 632.4
     - 664.1
     - 387.0
     -
     - 388.9
     - 408.3
   * - s_axis_tready from clk_core, earliest
     - 620.9
     - 404.9
     - 404.9
     - 384.7
     - 379.0
     - 259.0
     - 259.0
     - 246.1
   * - m_axis_tready setup to clk_out
     - 357.5
     -
     - 357.5
     - 381.5
     - 171.5
     -
     - 171.5
     - 185.3
   * - m_axis_tready hold to clk_out
     - -3.1
     - -3.1
     - -3.1
     - 5.2
     - 23.0
     - 23.0
     - 23.0
     - 28.5
   * - m_axis_tdata[0] from clk_out, latest
     - 218.5
     -
     - 219.2
     - 230.2
     - 132.1
     -
     - 132.7
     - 139.4
   * - m_axis_tdata[0] from clk_out, earliest
     - 210.7
     - 199.5
     - 199.5
     - 189.5
     - 131.9
     - 125.5
     - 125.5
     - 119.2


The netlist columns time the same arcs on decon.v with its SPEF and the model's constraints, in a
session apart from the hold model's, without derates as the models are written, and with the 5% OCV
of sign-off. The setup and hold arcs of the models equal the netlist's without derates, and OCV adds
5.5 to 24.0 ps to them. The earliest clock-to-output of the hold models equals the netlist's within
0.1 ps. The latest clock-to-output of the timing models is up to 2.3 ps earlier than the netlist's
(s_axis_tready at SS), since write_timing_model scales each table with the driving cell's own Liberty table rather
than timing the output net at each load. write_timing_model also leaves the output nets without
their parasitics, so the netlist arcs are timed after the SPEF is read again. Release 1.2's table
was made before that and gave the output arcs 1.2 to 5.7 ps early, and the earliest arc of
s_axis_tready 148 ps (SS) and 97 ps (FF) before the timing model's. Hold at the SoC on paths fed by
the block's outputs is timed with the hold models and the SoC's own derates. The table is made by
``make views-arcs``.

Four-engine grade
-----------------

decon_e4 has decon's ports, pin sides and layers, clocks, resets, port budgets, scan controls and
views under the same names (built into build/flow/e4/views). Its figures differ where the larger
design changes them. The table gives decon's run R046 (release 2.2, commit 2fb5039, whose decon
netlist release 2.3 keeps byte for byte) and the grade's run R050 (release 2.3, commit 08c7282).

.. list-table::
   :header-rows: 1

   * - item
     - decon
     - decon_e4
   * - die
     - 250.128 x 157.680 um
     - 262.224 x 165.240 um
   * - VDD and VSS straps on M9
     - 21 each, 1.6 um
     - 21 each, 2.0 um
   * - clk_core insertion delay, SS, TT, FF (ps)
     - 293.9, 236.1, 206.4
     - 295.7, 238.7, 210.5
   * - clk_core skew, SS, TT, FF (ps)
     - 59.0, 49.2, 44.1
     - 53.0, 44.3, 41.0
   * - clk_out latest arrival, SS, TT, FF (ps)
     - 105.3, 86.3, 77.7 (u_out_fifo.output_data[58])
     - 130.7, 107.2, 95.8 (u_out_fifo.output_data[25])
   * - clk_core sinks
     - 11,091
     - 12,917
   * - scan chains 0 to 15 (clk_core)
     - 691 to 692 flops
     - 806 to 807 flops
   * - scan chain 16 (clk_out)
     - 69 flops
     - 69 flops
   * - power on the workload
     - 87.4 mW
     - 115.9 mW
   * - IR drop VDD, VSS
     - 1.83%, 2.05%
     - 1.63%, 0.84%
   * - s_axis_tready clock to output at SS, timing model's latest and hold model's earliest (ps)
     - 630.1, 404.9
     - 655.0, 388.7
   * - m_axis_tdata[0] clock to output at SS, the same (ps)
     - 218.5, 199.5
     - 236.8, 218.2

The port arcs come from ``make views-arcs`` and ``make views-arcs GRADE=decon_e4`` on R046's and R050's views, at 10 fF. The bump
feed points are those of signoff/decon_e4.bumps.toml, written from the grade's grid, since its M9
straps lie at other offsets than decon's.
