source flow/lib/common.tcl

load_stage $::env(FLOW_IN) {ss ff}
set ::clock_tree_built 1
read_constraints

# layers
set_routing_layers -signal [join $layers(signal) -] -clock [join $layers(clock) -]
set_global_routing_layer_adjustment [join $layers(signal) -] $route(layer_adjustment)

# global route
global_route -congestion_report_file $out/grt_congestion.rpt -congestion_iterations 100 -verbose

# repair against the routed wire
# Extraction read up to 11 ps over the 320 ps slew limit where the global-route
# estimate met it, so design rules are repaired with a margin, and long wires get
# repeaters.
estimate_global_route_parasitics
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $route(max_wire_length)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_design.rpt

estimate_global_route_parasitics
repair_setup -setup_margin $margin(grt) -repair_tns $place(tns_end_percent)
repair_timing -hold -hold_margin $hold_margin(grt)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_timing.rpt

# antennas
# The kit's LEF gives no antenna rules, so the check is expected to find nothing
# and the repair runs only if it does.
set antenna_nets [check_antennas -report_file $out/grt_antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  check_placement
  set antenna_nets [check_antennas -report_file $out/grt_antennas.txt]
}

estimate_global_route_parasitics
check_placement
report_stage grt
report_clock_tree grt
report_vt grt
report_cell_usage
set report [open $out/grt.timing.txt a]
puts $report "antenna nets $antenna_nets"
close $report

# clock trunk layers
# The router picks the trunk rule's layers afresh in every run, and a few segments
# moving between M3, M4, M6 and M7 moved the rule's fitted figures by up to 12%
# (R030 to R033). Its guides are therefore moved onto one pair, M5 for vertical
# and M6 for horizontal runs, with a via stack from M2 at every bend, branch and
# pin, and the pin guides are kept as they were.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db_tech]
set trunk_vertical [$tech_db findLayer M5]
set trunk_horizontal [$tech_db findLayer M6]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set kept {}
  set runs {}
  set points [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$guide isConnectedToTerm]} {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] $corners]
    }
    if {[$box dx] == [$box dy]} {
      dict set points $corners 1
      continue
    }
    lassign $corners x0 y0 x1 y1
    set cell [expr {min([$box dx], [$box dy])}]
    set layer [expr {[$box dx] > [$box dy] ? $trunk_horizontal : $trunk_vertical}]
    lappend runs [list $layer $corners]
    dict set points [list $x0 $y0 [expr {$x0 + $cell}] [expr {$y0 + $cell}]] 1
    dict set points [list [expr {$x1 - $cell}] [expr {$y1 - $cell}] $x1 $y1] 1
  }
  $net clearGuides
  foreach entry $kept {
    lassign $entry layer via_layer corners
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$corners] 0]
    $guide setIsConnectedToTerm 1
  }
  foreach entry $runs {
    lassign $entry layer corners
    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$corners] 0
  }
  foreach corners [dict keys $points] {
    for {set level 2} {$level <= 6} {incr level} {
      set layer [$tech_db findRoutingLayer $level]
      set via_layer [expr {$level < 6 ? [$tech_db findRoutingLayer [expr {$level + 1}]] : $layer}]
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$corners] 0
    }
  }
  incr trunk_nets
}
puts "grt: guides of $trunk_nets trunk rule nets on M5 and M6"

# wire length by layer, gcell centre to gcell centre
# The router's own total (GRT-0018) adds one gcell to every segment, about a
# third over the routed wire on this block, so the guides are measured instead.
set guide_total 0.0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy])}]
    set short [expr {min([$box dx], [$box dy])}]
    set layer [[$guide getLayer] getName]
    if {![info exists guide_length($layer)]} {
      set guide_length($layer) 0.0
    }
    set guide_length($layer) [expr {$guide_length($layer) + double($long - $short) / $dbu}]
    set guide_total [expr {$guide_total + double($long - $short) / $dbu}]
  }
}
set report [open $out/grt.timing.txt a]
foreach layer [lsort [array names guide_length]] {
  puts $report [format "global route wire %s %.0f um" $layer $guide_length($layer)]
}
puts $report [format "global route wire %.0f um" $guide_total]
close $report

write_guides $out/route.guide
global_connect
save_stage grt
