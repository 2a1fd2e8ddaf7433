source flow/lib/common.tcl

load_stage $::env(FLOW_IN) {ss ff}

# Synthesis buffers go, so that timing-driven placement and repair_design buffer from the placed netlist.
remove_buffers
buffer_ports -inputs -outputs

# Cells are placed first without the pins, the pins follow the cells, and the
# cells are placed again with both.
global_placement -skip_io -density $place(density)
source flow/decon/pins.tcl
global_placement -timing_driven -routability_driven -density $place(density)
estimate_parasitics -placement
report_stage global_place

global_connect
save_stage global_place
