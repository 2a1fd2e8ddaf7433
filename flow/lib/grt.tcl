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
repair_timing -setup -setup_margin $margin(grt) -repair_tns $place(tns_end_percent)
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

# wire length by layer, gcell centre to gcell centre
# The router's own total (GRT-0018) adds one gcell to every segment, about a
# third over the routed wire on this block, so the guides are measured instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
