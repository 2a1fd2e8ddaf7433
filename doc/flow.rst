Flow library
============

decon is built from RTL to GDS by the project's own Tcl library, driven by make. The scripts in
flow/lib are the stages and hold nothing specific to the block. flow/decon holds the block's
settings (setup.tcl) and its floorplan, pin, power grid and clock tree scripts. Both grades, decon
and decon_e4, are built by the same scripts; setup.tcl reads a settings file of the grade's own
(flow/decon/decon.tcl or decon_e4.tcl) with what the size changes, which is the outline and the
power grid's straps. flow/Makefile.flow
runs each stage as one tool session, Yosys for synthesis and OpenROAD for the rest, and each stage
reads what the stage before it saved.

Technology set-up
-----------------

``make flow-tech`` runs flow/lib/tech.tcl under tclsh on the installed ASAP7 platform
(``$FLOW_HOME/platforms/asap7``) and writes the set-up into ``$(FLOW_BUILD)/tech``. The set-up only
removes or tightens what the kit gives, and the stages read the kit's cells, layers and RC through
it. The SRAM macros' Liberty and LEF views and the extraction rules are read from the kit in place.

==============  ==========================================================  ================================
file            contents                                                    read from the kit
==============  ==========================================================  ================================
lib/            NLDM Liberty at SS, TT and FF, decompressed                 lib/NLDM/asap7sc7p5t_*.lib.gz
merged.lef      technology LEF, LVT cells, SLVT combinational cells         lef/asap7_tech_1x_*.lef,
                                                                            lef/asap7sc7p5t_28_{L,SL}_1x_*.lef
tracks.tcl      make_tracks for M1 to M9                                    openRoad/make_tracks.tcl
rc_GRADE.tcl    wire and via RC for the parasitic estimates, one a grade    setRC.tcl, rcx_patterns.rules
platform.tcl    the ``tech`` array that synthesis and flow/lib/common.tcl
                read (files by corner, site, cell lists)
dont_use.txt    each don't-use pattern with its reason
digest          SHA-256 of platform.tcl, merged.lef, tracks.tcl and the
                libraries; each grade's stages hash their RC file apart
==============  ==========================================================  ================================

The script stops with an error when a kit file pattern matches no file or more than one, when a
don't-use pattern matches no cell, when a listed clock, hold or tie cell is missing from the
libraries, when the tap cell is missing from the merged LEF, and when the extraction rules give no
M8 or M9 resistance.

Libraries and LEF
~~~~~~~~~~~~~~~~~

The set-up copies the Liberty of the threshold voltages in ``synth(vt)``, LVT and SLVT, for the AO,
INVBUF, OA and SIMPLE groups, and the SEQ group of LVT alone. Flops and clock gates therefore come
from LVT only, and the SLVT share is left for logic (Blackthorn-DECON plan, section Budgets).
Synthesis maps logic to LVT (``synth(abc_vt)``), so SLVT enters only where repair swaps it in on a
failing path. The kit's RVT and SRAM-threshold libraries and its multi-bit flop views marked FAKE
(DFFHQNV2X, DFFHQNV4X, DFFHQNH2V2X) are not read.

SS is the setup corner and FF the hold corner of every stage from global placement on. TT is
loaded by the final stage alone, for its reports. The kit gives the four SRAM macros of
``design(macros)`` one typical Liberty view each, which every corner reads, so macro timing at SS
and FF is an estimate.

The merged LEF is the technology LEF followed by the LVT and SLVT cell LEFs without their headers.
Both cell LEFs define the site asap7sc7p5t (0.054 x 0.270 um), which is kept once. SLVT macros whose
names begin with DFF, SDF, ICG, DHL, DLL or ASYNC are dropped, in line with the libraries. The
set-up used by run R011 holds 371 Liberty cells at SS and 391 LEF macros.

Don't-use list
~~~~~~~~~~~~~~

===========================  ======  ==================================================================
pattern                      source  reason
===========================  ======  ==================================================================
``*x1p*_ASAP7*``             kit     sub-unit drives, barred by the kit to ease congestion
``*xp*_ASAP7*``              kit     sub-unit drives, the HB delay cells among them
``SDF*``                     kit     scan flops are placed by the scan swap, not by mapping
``ICG*``                     kit     clock gates are instantiated in the RTL
``DFFHQx4_ASAP7_75t_*``      set-up  no scan twin with a Q output, and Yosys would map every flop to it
``DFFLQx4_ASAP7_75t_*``      set-up  falling edge, no scan twin with a Q output
``DFFLQN*_ASAP7_75t_*``      set-up  falling edge, which the design does not use
``DFFASRHQNx1_ASAP7_75t_*``  set-up  asynchronous set and reset, which no scan flop has
``DHL*_ASAP7_75t_*``         set-up  latch, so that an inferred latch fails mapping
``DLL*_ASAP7_75t_*``         set-up  latch, so that an inferred latch fails mapping
===========================  ======  ==================================================================

The list binds Yosys's mapping and OpenROAD's repair. The scan swap (flow/lib/scan.tcl) and the
clock script place SDFH flops and ICG gates by database edits, which the list does not restrict.

Cell lists
~~~~~~~~~~

================  ==========================================================
list              cells (all ``_ASAP7_75t_L``)
================  ==========================================================
clock buffers     BUFx4, BUFx8, BUFx12, BUFx16f
clock inverters   INVx4, INVx8
hold buffer       BUFx2
tie cells         TIEHIx1 (pin H), TIELOx1 (pin L)
tap and end cap   TAPCELL
================  ==========================================================

Because the kit bars the HB delay cells, the hold buffer is BUFx2. flow/decon/clock.tcl builds the
tree from the SLVT twins of the clock buffers. The clock inverter and hold buffer lists are written
to platform.tcl but given to no tool. repair_timing picks its hold buffer itself, and all 3,319 hold
buffers in the final netlist of run R011 are BUFx2_ASAP7_75t_L.

Tracks and layer RC
~~~~~~~~~~~~~~~~~~~

tracks.tcl keeps the kit's pitches and offsets for M1 to M9, with the seven M2 patterns on the
0.27 um row, and leaves out the Pad layer, on which nothing routes. The floorplan stage sources it.

Each RC file takes the ``set_layer_rc`` and ``set_wire_rc`` lines of the kit's setRC.tcl, a fit made on
other designs. It gives per-layer resistance and capacitance for M1 to M7, one figure each for
signal and clock wire, and via resistance for V1 to V8. The kit's M1 capacitance is a placeholder of
1e-10 fF/um, which it sets because its own fit came out negative. The kit leaves M8 and M9 at zero
resistance, so the set-up gives each the first resistance of the extraction rules (8.4 and
8.9 ohm/um). The fit to the grade's own extraction, flow/decon/layer_rc.tcl for decon and
flow/decon/layer_rc_e4.tcl for decon_e4, follows these lines and replaces every figure that it
holds, and the set-up stops when a fit does not name its generator, holds no figure or has a line
that it cannot read. The set-up writes rc_decon.tcl and rc_decon_e4.tcl, and each timing stage
sources its grade's file together with the SDC. decon's fit read M5 5% and the clock trunk's M6
12% low on the grade's extraction (run R030), whose denser M5 and M6 straps add coupling, so the
grade has a fit of its own. The clock tree stage then
estimates clock wire with M5's figures (``set_wire_rc -clock -layer M5``), because the kit's clock
figure of 51 ohm/um is far above M5's 19 ohm/um, where the tree runs.

Fit to this block's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/fit_layer_rc.tcl reads a routed database (``FIT_ODB``) and extracts it with the kit's rules
without merging shapes, one resistor for each wire shape and each via. It then sums the length,
resistance and capacitance of the signal and clock nets by layer and by net type, coupling
capacitance counted whole, and writes ``set_layer_rc`` for each layer with enough wire and
``set_wire_rc -signal`` and ``-clock`` for the two net types, with the routed length beside each
line. Vias keep one resistance for each cut layer, and M1, which holds only pins, keeps the kit's
figure. The committed fits name the run they come from on their first line: decon's
(flow/decon/layer_rc.tcl) comes from run R025, the grade's (layer_rc_e4.tcl) from run R031, whose flow
already read the grade's first fit (from R030).
``make layer-rc LAYER_RC_RUN=...`` writes the selected grade's fit again.

``make check-layer-rc`` fits the current run's final database again and fails when any figure moves
by more than 5% from the grade's committed file, which is then regenerated from that run. The set-up reads
the fit from run R024 on. With the fit alone the whole flow ended 32 ps short of setup at extraction
(run R016), because the placement estimate still read long nets with many loads far too fast, so
the flow reads it together with the fanout and wire length limits of placement (Stages).

Making a run
------------

``GRADE`` (decon by default, or decon_e4) selects the design description (design.json or
designs/decon_e4.json) with its defines, the grade's settings file, its sign-off configuration
(signoff/GRADE.toml) and bumps file, the keys of its open items (ending in ``_e4`` for decon_e4),
and its folders. ``make signoff-e4`` is ``make signoff GRADE=decon_e4``.
``FLOW_BUILD`` (build/flow by default) holds the set-up and the stage folders. ``FLOW_HOME`` and
``PYTHON_EXE``, the Python with KLayout that writes the GDS, come from the installation.

flow/lib/common.tcl sets eight threads (``set_thread_count 8``) for every OpenROAD stage. Yosys and
the set-up run on one thread. make passes each tool its folders through the environment
(``FLOW_TECH``, ``FLOW_OUT``, ``FLOW_SDC``, ``FLOW_GRADE``, ``FLOW_DEFINES``) together with its input (``FLOW_IN``, and
``FLOW_NETLIST``, ``FLOW_FLOPS``, ``FLOW_SPEF``, ``FLOW_RTL``, ``FLOW_INC`` where a stage needs
them), so a stage can be run by hand with the same variables. The timing stages read
constraints/decon_flow.sdc, in which scan_en and test_mode are free.

Stages
~~~~~~

Each ``make flow-<stage>`` builds the stages before it, and ``make flow-final`` runs them all to
the GDS. A timing stage loads its corners, the database before it and the SDC with the set-up's RC
and don't-use list. Every stage saves its database through a temporary file, so a stage that fails
leaves no database behind. Global placement, placement, stitch, clock tree, global route and final
write ``<stage>.timing.txt`` (setup at SS, hold at FF, the stage margin, cells and area), which make
prints.

=====================  =====================  ==========================  =============================
target                 script                 reads                       saves
=====================  =====================  ==========================  =============================
flow-tech              tech.tcl               the kit                     tech/
flow-synth             synth.tcl              RTL of design.json          synth.v
flow-floorplan         floorplan.tcl,         synth.v                     floorplan.odb
                       decon/floorplan.tcl,
                       decon/pins.tcl
flow-pdn               pdn.tcl,               floorplan.odb               pdn.odb
                       decon/grid.tcl
flow-scan              scan.tcl               pdn.odb                     scan.odb, scan_flops.txt
flow-global-place      global_place.tcl,      scan.odb                    global_place.odb
                       decon/pins.tcl
flow-place             place.tcl,             global_place.odb            place.odb
                       fanout_tree.tcl
flow-stitch            stitch.tcl,            place.odb, scan_flops.txt   stitch.odb, scan_chains.txt
                       decon/clock_taps.tcl
flow-cts               cts.tcl,               stitch.odb                  cts.odb
                       decon/clock.tcl,
                       decon/clock_taps.tcl
flow-grt               grt.tcl                cts.odb                     grt.odb, route.guide
flow-route             route.tcl              grt.odb                     route.odb, route.def
(route.spef)           extract.tcl            route.odb                   route.spef
flow-eco               eco.tcl                route.odb, route.spef       eco_edit.odb, eco.odb,
                                                                          eco.spef
(final.odb)            final.tcl              eco.odb                     final.odb, .def, .v, _pg.v,
                                                                          .sdc, .spef
flow-final             stream.py              final.def, LEFs             final.gds
=====================  =====================  ==========================  =============================

Placement repairs design rules with a fanout limit of 20 loads (``place(max_fanout)``) and a wire
length limit of 90 um (``route(max_wire_length)``), both the flow's own and absent from the SDC, and
global route repeats wires over 90 um again. A larger net's routed wire delay was up to 60 ps above
the placement estimate (run R020), which the later stages then had to recover.

The fanout repair builds chains of buffers, each driving up to 20 loads, rather than balanced trees,
and the tool's gain-based buffering (``repair_design -buffer_gain``) is deprecated in this release
and stopped with EST-0104. Placement therefore builds its own trees first (flow/lib/fanout_tree.tcl)
on every net that reaches more than 40 loads (twice ``place(max_fanout)``) through buffers from a
gate, a register or an input port's buffer, clock nets and nets to clock pins excepted. Up to
release 2.0 the threshold was 400 loads, and a reset net of about 45 loads passed a chain of three
repair buffers (x2, x4 and x4) on the grade's worst global-route path (R033). A net's
buffers from global placement are removed, its loads are cut by location across the longer side into
the fewest equal groups of at most 20, and each group gets a buffer at its centre, level by level,
until the driver has at most 20 loads. The buffers are built as BUFx16f and then sized from the
loads up to the smallest of BUFx2, BUFx4, BUFx6f, BUFx8, BUFx12 and BUFx16f that keeps the slew at
its loads within 60 ps at SS. The buffers that ``repair_design`` adds at placement, stitching and the
tree stage take the same sizes, because the repair left x2 buffers on up to 20 loads: stitching's
worst path in R033 passed a BUFx2 on 19 loads, 39.7 fF at 253 ps of slew.

A macro blocks M1 to M4, so a net whose loads lie beyond one must climb over it or go around it,
which the placement estimate does not see. The OTF write data of R033 is the example: a NOR2x2 east
of OTF2 drove loads west of OTF1, 9.7 fF at the estimate and 18.5 fF routed. After the x2 drivers of
long nets, placement finds every net with a load for which both L-shaped routes from the driver
cross a macro, and gives those loads a BUFx6f at the driver (``insert_buffer``). The tool adds a
number to the name it is given, so the buffer is found as the far loads' new driver, and the stage
stops if a load or the buffer is missing. The setup repair removes buffers whose use the placement
estimate does not show, so every setup repair of the flow (``repair_setup`` in
flow/lib/common.tcl) makes the crossing buffers don't-touch for its own run only. They cannot stay
don't-touch, because the hold repair stops with RSZ-3009 on a net whose loads are all don't-touch,
and ``global_connect`` leaves a don't-touch cell's supply pins unconnected (release 2.1's first
runs, R036 and R037). The crossing wire then has a strong driver, and its delay moves
little with the detour. This takes 876 nets on the grade and 853 on decon (R034, R035).

Global route chooses the layers of the clock trunk's non-default rule afresh in every run, so the
rule's wire on a layer was a few segments whose layer and neighbours changed from run to run, and
its fitted figures drifted by up to 12% (R030 to R033). The router has no layer range for one net
or one rule, and ``set_nets_to_route`` keeps the nets of an earlier call, so the rule's nets cannot
be routed apart. At the end of the stage the rule's guides are therefore moved onto M5 for
vertical and M6 for horizontal runs, with a via stack from M2 to M6 at every bend, branch and pin,
and the pin guides are kept. The detailed router keeps to them: in R034 the grade's rule ran
2,072 um on M5 and 609 um on M6, and 57 um on M4 and 8 um on M7.

The clock gates that the tree stage copies for its taps join the scan enable nets of their gates
after placement built scan_en's tree, and up to release 2.0 the later repairs chained their SE pins
(R026: 58 of decon's 92 gates 9 to 12 levels down). The tree stage therefore builds the tree of
every net that feeds a clock gate's SE pin again, scan_en's among them, with the gate copies in it,
before its own repair.

``make fanout-tree-report`` reads a placed database (``FANOUT_ODB``, place.odb of the current build
by default) in shift mode at SS with scan_en freed from its case analysis and launched at the
clk_core edge, and writes build/checks/GRADE/fanout_tree.txt: the loads of scan_en by buffer levels, the
latest and earliest arrival at a load after the port's buffer and the worst slew at a load.
A final database is timed on its SPEF (``FANOUT_ODB=build/flow/e2/final.odb``).

.. list-table::
   :header-rows: 1

   * - database
     - buffer levels
     - arrival after the port's buffer (ps)
     - worst slew at a load (ps)
   * - R025 placed, before the trees
     - 2 to 12
     - 122.6 to 823.1
     - 222.1
   * - R026 placed
     - 5 to 8
     - 306.9 to 454.5
     - 65.3
   * - R032 final (decon, release 2.0)
     - 5 to 12
     - 312.5 to 628.6 (``u_cg_filter.u_icg_stray4/SE``)
     - 111.6
   * - R033 final (decon_e4, release 2.0)
     - 5 to 13
     - 271.2 to 670.4 (``g_four.u_cg_fft_fwd_col.u_icg_tap91/SE``)
     - 154.2
   * - R035 global route (decon)
     - 5 to 7
     - 317.7 to 470.3
     - 61.3
   * - R034 global route (decon_e4)
     - 6 to 8
     - 292.6 to 465.9
     - 65.5
   * - R035 final (decon)
     - 5 to 7
     - 326.8 to 497.2 (``u_window.weight_high_2[18]_reg/SE``)
     - 73.4
   * - R034 final (decon_e4)
     - 6 to 8
     - 293.9 to 471.7 (``u_twiddle4.sum_im[21]_reg/SE``)
     - 71.3

The scan swap comes before placement because scan_replace fails on ASAP7, and the chains are
stitched once the cells are placed. The chains on clk_core follow the clock tree's taps, so that a
shift path mostly launches and captures on one tap and needs no hold buffers for the skew between
two. Stitching groups the registers into taps with the procedures of the clock tree stage
(flow/decon/clock_taps.tcl). One path then visits the 16 leaf regions column by column, down one
column and up the next, takes each tap of a region whole, nearest tap first, and orders the flops of
a tap by nearest neighbour. The path is cut into 16 chains of equal length, each cut moved by up to
two flops to fall between two taps, so the chains differ by at most five flops. The clk_out chain
runs down and up its domain in two lanes by location. At its end, stitching groups the registers
again on the placement that the clock tree stage reads and logs how many chain links join two taps.

Extraction drops the detailed router's patches, so the ECO and final stages read the routed database
itself and take the extracted parasitics from a separate SPEF. signoff reads the stage folder that
``flow`` names in signoff/decon.toml (build/flow/e2) or signoff/decon_e4.toml (build/flow/e4), and
``make signoff`` passes the folder of the current ``FLOW_BUILD`` and grade with ``-D flow=``.

The ECO stage reads the extracted routed design. It repairs slew, splits each clock leaf net
whose register pins exceed 55 ps of slew at the slow corner (a copy of the leaf driver takes the
farther half of the loads), repairs hold after that, and legalises the new cells with the old ones
locked. It then destroys and routes again only the nets of new, resized or moved cells and the nets
whose pins changed. When the router stops on a pin without access point (DRT-1231), the session
exits with code 3 and make starts another round from the saved edits with that pin's net added, at
most four rounds (run R020 needed two).

The ECO's router runs in single steps (``detailed_route -single_step_dr``, then ``drt::step_dr``):
one incremental pass over the whole die, which routes the open nets with every old wire fixed, and
then the router's own repair passes (its iterations 3 to 16), which run only on the tiles with
violations. The stage fails when a violation is left after them. The router's stock schedule
makes a second incremental pass over the whole die when the first leaves a violation. In run R025
the two passes took 228 and 227 s with eight threads, for one short that the first had left, and
the repair passes that then cleared it took 1 s. The tool marks the single-step mode as meant for
algorithm development and leaves it out of its help, so a new OpenROAD release must be checked
against the stage. Pin access (219 s in R025) still covers every instance. With ``-no_pin_access`` the router
takes the access points from the database, where the new cells have none, and it then aborts in its
guide processing (OpenROAD 26Q2, on R025's eco_edit.odb).

The first hold repair judges each net that the edits change by the parasitics that it had before
them, or by none. A split leaf keeps the extracted wire to the loads that it lost, and the copy's
net has no wire at all. In run R025 the repair therefore saw a scan path from the near half of the
split leaf (u_ola.line_data[1][48]_reg to u_ola.segment_address[0][3]_reg) at +8.8 ps at FF, where
the extraction after the ECO gave +1.5 ps: the routed leaf brought the launch 5.1 ps earlier and
its sharper slew took another 2.2 ps off the clock-to-output delay. When the extraction of the
routed ECO is under the hold margin, the session ends with code 3 as well, and the next round reads
eco.odb and eco.spef, repairs hold on them with the same margin and routes the new buffers' nets.
It cannot go on in the same session, because extraction drops the router's patches from the
database in memory. A database saved after extraction gave the next round's router 2.8 million
violations and a crash, in a trial of the stage on run R025's route database. Only one such hold
round is made, and the stage fails when its repair changes no cell. eco.routed.txt keeps the
figures from before its repair, eco.after.txt those of the final extraction.

The stage was rerun on a copy of run R025's build folder, from its route.odb and route.spef, with
eight OpenROAD threads on four cores of a shared machine. make ran the first round, whose edits,
routing and extraction are as described here, and the hold round was then started by hand with
make's commands, after the trial of saving the extracted database had failed. The first round made
the same edits as R025 and routed them to the same figures (hold +1.5 ps at FF). The hold round
added three hold buffers and ended at +5.5 ps at FF, with setup still +20.0 ps at SS and no router
violation. The router's own step times follow (s).

==========================  ==========  ===================  ===================
router step                 R025        trial, first round   trial, hold round
==========================  ==========  ===================  ===================
nets routed again           20          20                   6
pin access                  219         442                  401
track assignment            14          24                   20
incremental passes          228, 227    436                  432
repair passes               1           5                    2
==========================  ==========  ===================  ===================

Restarting from a stage
~~~~~~~~~~~~~~~~~~~~~~~

Each stage depends on a hash file, ``<stage>.hash``. make computes it on every call and rewrites it
only when its value changes, so new file dates alone, as in a fresh checkout, rebuild nothing that
build/ already holds. The value covers the SHA-256 of the content of the stage's files, without
their paths, so that a copy of a build folder matches its original, the values of named
settings of flow/decon/setup.tcl (printed by flow/lib/settings.tcl) and a few words. A stage reruns
when its hash file is newer than its output, and a stage that saves a changed database reruns every
stage below it. A stage is restarted by changing one of its inputs or by deleting its hash file.

==============  ==================================================  ===================================
stage           files hashed besides its script and input           settings and words
==============  ==================================================  ===================================
tech            none                                                ``design(macros)``, ``synth``,
                                                                    listing of the kit's folders
synth           tech digest, RTL and include files                  ``design``, ``clock``, ``synth``,
                                                                    ``margin(synth)``, defines
floorplan       decon/floorplan.tcl, decon/pins.tcl, SDC            ``design``, ``floorplan``,
                                                                    ``layers``
pdn             decon/grid.tcl                                      ``design``, ``grid``
scan            none                                                ``design``
global_place    decon/pins.tcl, SDC                                 ``place``
place           fanout_tree.tcl, SDC                                ``place``, ``margin(place)``
stitch          decon/clock_taps.tcl, scan_flops.txt, SDC           ``margin(stitch)``
cts             decon/clock.tcl, decon/clock_taps.tcl, SDC          ``place``, ``margin(cts)``,
                                                                    ``hold_margin(cts)``
grt             SDC                                                 ``layers``, ``route``, ``place``,
                                                                    ``margin(grt)``, ``hold_margin(grt)``
route           SDC                                                 ``layers``, ``route``
route_extract   none                                                none
eco             route.spef, SDC                                     ``layers``, ``route``,
                                                                    ``hold_margin(route)``
final           SDC                                                 none
==============  ==================================================  ===================================

Every stage from the floorplan on also hashes flow/lib/common.tcl, flow/decon/setup.tcl and the
set-up's digest. Note that setup.tcl is hashed whole there, so any edit to it, a comment included,
reruns the flow from the floorplan. The named settings select what reruns only for the set-up and
synthesis. The digest covers the set-up's outputs, so a set-up that is written again unchanged
leaves synthesis alone. The kit's folders enter the set-up's hash as a listing of names, sizes and
dates. The GDS stream has no hash and follows make's file dates on final.odb and stream.py.

A stage can be tried in a copy of a build folder (``cp -a build/flow build/<name>``, then
``make flow-<stage> FLOW_BUILD=build/<name>``). platform.tcl names the set-up's files by the path of
the folder that wrote them, so the copy reads the original's set-up until its own set-up reruns.

Build folder
~~~~~~~~~~~~

build/ is made by make and is not committed. The set-up goes to build/flow/tech and serves both
grades. Each grade has its stage folder (build/flow/e2 for decon, build/flow/e4 for decon_e4),
which holds every stage's hash file, log, reports and database, and the final views and GDS. The
project's own checks of a grade write to build/checks/GRADE, build/dft/GRADE and
build/correlation/GRADE, with the floorplan check's and the views check's bad cases under
build/checks/GRADE. signoff writes its whole run to build/signoff/GRADE, the bench checks to
build/signoff/bench_GRADE and CI's early runs to build/signoff/early_GRADE (stitched database) and
build/signoff/early_synth_GRADE (synthesised netlist).

Time per stage
~~~~~~~~~~~~~~

The figures are make's own ``took`` lines of run R027 (release 1.3), one ``make signoff`` from a
clean build on a machine of 15 cores and 47 GB, with eight OpenROAD threads, beside a CI run during
synthesis and global placement. R025 (release 1.2) is given for comparison.

=================  ==========  ==========  ===========================================================
stage              R027 (s)    R025 (s)    note
=================  ==========  ==========  ===========================================================
tech               2           3
synth              114         112
floorplan          8           11
pdn                54          59
scan               9           10
global_place       374         435
place              205         151         fanout trees, design rule repair, x2 drivers, setup repair
stitch             54          54
cts                233         300         fewer hold buffers with the tap-ordered chains
grt                384         796         repair to the 50 ps margin after global route
route              1,507       1,526       detailed routing, peak about 16 GB
route_extract      41          36
eco                716         948         one round; R027 routed 53 nets again with 456 s in the
                                           router, R025 20 nets with 701 s
final              202         180
stream             12          17
total              3,915       4,638       65 minutes in R027, 57% of it in the route and ECO stages
=================  ==========  ==========  ===========================================================

The four-engine grade's run R030 took 585 s in global placement, 286 s in placement, 378 s in the
tree stage, 641 s in global route, 2,054 s in detailed route and 814 s in the ECO, with the views,
checks and sign-off run after them, 2 h 16 min in all. It ran beside decon's run R029 (2 h 2 min),
so both shared the 15 cores, and its stages are not comparable one for one with R027's. Release
2.0's run of the grade, R033, took 516 s in global placement, 253 s in placement, 428 s in the tree
stage, 675 s in global route, 1,974 s in detailed route and 931 s in the ECO, 2 h 10 min in all
beside decon's R032 (1 h 51 min).

In R027 the ECO's router spent 202 s on pin access, 15 s on track assignment, 220 s on its one
incremental pass over the whole die (70 violations) and 8 s on the repair passes that cleared them,
with a peak of 19.2 GB.

In R027 the views and the project's own checks then took about 16 minutes side by side, and the
whole sign-off run about 33 minutes, of which gate-level simulation is the longest part. R025 took
about 65 minutes for the same, with the checks one after another. Each ECO round's router
still makes pin access and one incremental pass over the whole die however few its nets are, and
its memory is that of a full route (19.2 GB at most in the trial of the ECO section). A hold round
on the extraction adds a second router run to the stage.

R025 ran the views and the own checks one after another. ``make signoff`` now runs the views and the own checks side by side, SIGNOFF_JOBS (4) sessions at a
time with CHECK_THREADS (8 / 4 = 2) threads each, and the clock check as one target per mode and
corner. No two of these targets write the same file or folder. The table gives ``make -k views``
with the own checks on R025's build, pinned to two cores of the machine, so the gain on eight cores
is not measured here. The first run was partly beside other sessions at the lowest priority, and
the SS hold model of the second was made in a session of its own after it (228 s).

========================================  ==========  ========  ===========
run                                       sessions    time (s)  peak memory
========================================  ==========  ========  ===========
one after another, as in R025             4 threads   2,457     2.7 GB
one after another, with the hold models   4 threads   3,266     2.7 GB
side by side, with the hold models        4 x 2       1,620     6.4 GB
========================================  ==========  ========  ===========

Every check gave the same result and the same report in all three runs, apart from the netlist's
output arcs, which the views now time after reading the SPEF again (Integration notes, section
Timing models). Some lines of the views come in another order from run to run, because write_sdc
and write_timing_model give them in no fixed order, and R025's own views differ from the first run
in the same way. Each hold model session reads the SPEF again at each of its seven load points, so
at about four minutes it is the longest view.

Checks
------

CI runs flow/lib/ci.tcl (``make flow-ci``) on the stitched database. It fails on a constraint that
matches nothing, an unconstrained endpoint or any other finding of check_setup, an illegal macro
(not fixed inside the core, off the site grid, with signal pins off the M4 tracks, or overlapping
another), an unconnected supply pin and a power grid that check_power_grid rejects. The other checks
that the project runs on the flow's databases and on the final layout, with the bad input that each
was seen to fail on, are tabled in Verification, under Own checks outside signoff.
