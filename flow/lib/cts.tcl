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

# scan enable of the gate copies
# The copies join the enable nets of their gates after the balanced trees were
# built at placement, so the trees of the clock gates' scan enable are built again.
source flow/lib/fanout_tree.tcl
set scan_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $clock_tree(gate_cell)} {
    set root [buffer_tree_root [[$inst findITerm SE] getNet]]
    if {$root ni $scan_roots} {
      lappend scan_roots $root
    }
  }
}
fanout_trees $scan_roots $place(max_fanout) 60 gate_enable_tree
detailed_placement

# repair against both corners
set buffers_before [buffer_names]
repair_design
estimate_parasitics -placement
size_buffers [new_buffers $buffers_before] $fanout_buffer_cells 60
detailed_placement
estimate_parasitics -placement
repair_setup -setup_margin $margin(cts) -repair_tns $place(tns_end_percent)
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
