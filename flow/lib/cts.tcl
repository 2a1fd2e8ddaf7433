source flow/lib/common.tcl

load_stage $::env(FLOW_IN) {ss ff}
estimate_parasitics -placement

source flow/decon/clock.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is read again.
# Reading it sets the platform's clock wire figure again, so M5's follows.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree cts

# repair against both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin(cts) -repair_tns $place(tns_end_percent)
repair_timing -hold -hold_margin $hold_margin(cts)
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
report_vt cts
report_cell_usage

global_connect
save_stage cts
