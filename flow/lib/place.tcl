source flow/lib/common.tcl

load_stage $::env(FLOW_IN) {ss ff}
estimate_parasitics -placement

# design rules
# The fanout limit is the flow's own and not in the SDC, so sign-off keeps the
# Liberty limits.
set_max_fanout $place(max_fanout) [current_design]
repair_design -max_wire_length $route(max_wire_length)
detailed_placement
check_placement

# setup repair
# Both corners are loaded, so sizing and buffers keep the fast corner's slew
# and capacitance limits while setup is repaired against the slow one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin(place) -repair_tns $place(tns_end_percent)
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement
report_stage place
report_vt place
report_cell_usage

global_connect
save_stage place
