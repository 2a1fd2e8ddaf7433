source flow/lib/common.tcl

load_stage $::env(FLOW_IN) {ss ff}
estimate_parasitics -placement

# design rules
# The fanout limit is the flow's own and not in the SDC, so sign-off keeps the
# Liberty limits.
set_max_fanout $place(max_fanout) [current_design]

# fanout trees
# The repair chains buffers on a net of many loads, so a net that needs more
# than two levels of buffers gets a balanced tree first, each buffer sized for
# 60 ps of slew at its loads.
source flow/lib/fanout_tree.tcl
fanout_trees [expr {$place(max_fanout) * $place(max_fanout)}] $place(max_fanout) \
  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} 60

repair_design -max_wire_length $route(max_wire_length)

# drivers of long nets
# An x1 driver's delay follows its net's routed capacitance at about 2.5 ps a fF, and a
# long net routes with detours and layer changes that the placement estimate does not
# see, so such drivers take the x2 cell of the same function and threshold voltage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $place(upsize_length) * $dbu} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[$inst isFixed] || ![regsub {x1_(ASAP7_75t_S?L)$} $name {x2_\1} stronger]} {
      continue
    }
    set master [[ord::get_db] findMaster $stronger]
    if {$master ne "NULL" && [llength [get_lib_cells -quiet $stronger]]} {
      $inst swapMaster $master
      incr upsized
    }
  }
}
puts "place: $upsized drivers of nets over $place(upsize_length) um take their x2 cell"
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
