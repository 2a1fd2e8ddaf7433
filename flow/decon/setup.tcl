# design
# A grade is one configuration of the same RTL, with its own settings file beside this one.
set design(top) decon
set design(grade) [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : "decon"}]
set design(macros) {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set design(scan_enable) scan_en

# clocks in ps, the libraries' unit
set clock(clk_core) 943
set clock(clk_out) 1667

# synthesis
# Libraries hold LVT and SLVT, and ABC maps to LVT alone, so that SLVT enters
# only where repair swaps it in on a failing path.
set synth(vt) {L SL}
set synth(abc_vt) {L}
# clock-to-output and setup of SDFHx1_ASAP7_75t_L at SS
set synth(flop_budget) 110
# 5% derate on about 830 ps of data and clock
set synth(derate_budget) 50
set synth(uncertainty) 28

# floorplan
set floorplan(utilization) 0.54
set floorplan(aspect) 1.6
set floorplan(core_margin) 2.16
set floorplan(macro_halo) 2.0
set floorplan(tap_distance) 25
set floorplan(row_min_width) 2.0
# a south row may run under the OTFs only with this much room between the rows
set floorplan(min_row_gap) 10.0
set floorplan(mouth_depth) 6.0

# power grid straps: width, spacing, pitch and offset (um)
# M5 and M6 at the platform's pitch, M7 joining M6 to M8, and an M8 and M9 mesh whose straps lie
# four to each bump pitch of 50 um. The M9 offset puts two straps of its own net under every 16 um
# bump pad of either rail (VSS centres 5.05 um and VDD centres 7.45 um past each multiple of
# 12.5 um); at the old offset of 2.0 um each VSS pad covered one strap and VSS dropped 3.35% in R010.
set grid(M5) {0.12 0.072 5.4 0.3}
set grid(M6) {0.288 0.096 5.4 0.513}
set grid(M7) {0.544 0.128 10.8 1.0}
set grid(M8) {1.6 0.8 12.5 2.0}
set grid(M9) {1.6 0.8 12.5 2.89}

# routing layers
set layers(signal) {M2 M7}
set layers(clock) {M4 M7}
set layers(pin_horizontal) M4
set layers(pin_vertical) M5
set layers(power) {M8 M9}

# setup margin by stage (ps)
# synthesis sees no wire, so its target leaves room for the placed wire
set margin(synth) 100
# global placement only reports, against the placement margin
set margin(global_place) 75
# the tree's skew and insertion and the routed wire are still to come
# (71.6 ps lost from here in run R017)
set margin(place) 75
# chain wires join the placed netlist, with the tree still to come
set margin(stitch) 35
# global-route detours and coupling are still to come (53.4 ps in R017)
set margin(cts) 55
# extracted parasitics are still to come (46.1 ps in R017)
set margin(grt) 50
# sign-off judges the routed design itself
set margin(route) 0

# hold margin by stage (ps)
# fast-corner hold read 6 ps optimistic with one SPEF for every corner
set hold_margin(cts) 10
set hold_margin(grt) 10
set hold_margin(route) 5

# placement
set place(density) 0.62
set place(tns_end_percent) 100
# From 24 loads on, the placement estimate of a net's wire delay fell short of
# extraction by 10 ps on average and by up to 60 ps (run R020), so larger nets
# are split into buffered groups.
set place(max_fanout) 20
# Past 30 um of pin spread, the routed capacitance of a net came out up to 1.9 times its
# placement estimate (run R025), which is 10 ps on an x1 driver.
set place(upsize_length) 30

# clock tree
# four halvings leave 16 leaf points, each within 31 um across and 20 um up or down of its registers
set clock_tree(levels) 4
# sqrt(2 t / (r c)) for a BUFx16f of about 15 ps on M5 (19 ohm/um, 0.17 fF/um) gives 95 um
set clock_tree(repeater_step) 100
# The builder clusters a tap's registers by 12 and drives up to 15 clusters
# from one root with no level between. 120 registers (10 clusters) leave room
# for the smaller clusters of a wide group.
set clock_tree(cluster_sinks) 12
set clock_tree(tap_sinks) 120
# one leaf buffer drives every tap of its leaf point
set clock_tree(leaf_taps) 0
# Gated and free taps are a gate and a buffer whose delays agree within 1 ps at
# every corner from 4 to 20 fF.
set clock_tree(gate_cell) ICGx5_ASAP7_75t_L
set clock_tree(tap_cell) BUFx5_ASAP7_75t_L

# routing
# The platform's own adjustment, which leaves a quarter of each layer's tracks to the detailed router.
set route(layer_adjustment) 0.25
set route(end_iteration) 64
# Past 90 um a wire's own delay on M2 and M3 exceeds a buffer's 20 ps, and the
# estimates lose track of the routed delay, so longer wires get repeaters.
set route(max_wire_length) 90
set route(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# what the grade's size changes
source flow/decon/$design(grade).tcl
