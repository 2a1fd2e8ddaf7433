source flow/lib/common.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# One corner a session, because a pin's arrival in OpenSTA is the worst over every loaded corner.
set corner $::env(CHECK_CORNER)
set tree_clock [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk_core"}]
read_corners [list $corner]
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_constraints

set report [open $out/clock_tree_${tree_clock}_$corner.txt w]
proc note {line} {
  puts $line
  puts $::report $line
}
set failed 0
note "$corner constraints $::env(FLOW_SDC)"

# The tree is the same in every mode, but a clock gate whose test enable is held at 1 passes no
# edge in OpenSTA. Freeing that enable gives the gated sinks their arrivals.
if {[info exists ::env(CHECK_FREE)]} {
  foreach port $::env(CHECK_FREE) {
    unset_case_analysis [get_ports $port]
    note "$corner case analysis on $port removed"
  }
}

if {[info exists ::env(CHECK_SPEF)]} {
  read_spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
} else {
  estimate_parasitics -placement
}

# sinks from the netlist
# The tree builder's dummy loads have no output net, and asking for one warns.
suppress_message STA 101
set root [get_nets [[[[ord::get_db_block] findBTerm $tree_clock] getNet] getName]]
set nets [list $root]
set registers {}
set memories {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]
          || ([get_property $inst is_clock_gate] && [get_property $pin is_clock])} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      } elseif {([get_property $inst is_memory] || [get_property $inst is_macro]) && [get_property $pin is_clock]} {
        lappend memories $pin
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } else {
        note "ERROR $corner $tree_clock reaches [get_full_name $pin], which is neither a tree cell nor a sink"
        set failed 1
      }
    }
  }
  set nets $next
}
unsuppress_message STA 101
set sinks [concat $registers $memories]
note "$corner sinks [llength $sinks] ([llength $registers] register, [llength $memories] SRAM)"
if {[llength $sinks] == 0} {
  note "ERROR $corner $tree_clock reaches no register or SRAM clock pin"
  exit 1
}

# derated arrivals, as sign-off times them but without common-path removal
set late {}
set early {}
set missing 0
foreach pin $sinks {
  # a pin that no edge reaches reads an infinite arrival
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) > 1e9} {
    incr missing
    continue
  }
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
}
if {$missing} {
  note "ERROR $corner $missing of [llength $sinks] sinks have no $tree_clock arrival"
  set failed 1
}
if {[llength $late] == 0} {
  exit 1
}
set derated_latest [tcl::mathfunc::max {*}$late]
set derated_earliest [tcl::mathfunc::min {*}$early]

# Sign-off applies the derates with common-path removal, so the tree's own figures leave them out.
# The earliest sink is taken at its early arrival, which the smallest pin capacitances give.
unset_timing_derate
set arrivals {}
set early_arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e9} {
    lappend arrivals [list $arrival [get_full_name $pin]]
    lappend early_arrivals [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set early_arrivals [lsort -real -index 0 $early_arrivals]
lassign [lindex $early_arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set spread [expr {$latest - $earliest}]
note [format "%s latest %.1f ps at %s" $corner $latest $latest_pin]
note [format "%s earliest %.1f ps (early) at %s" $corner $earliest $earliest_pin]
note [format "%s spread %.1f ps" $corner $spread]
note [format "%s derated latest %.1f ps, earliest %.1f ps, skew %.1f ps" \
  $corner $derated_latest $derated_earliest [expr {$derated_latest - $derated_earliest}]]

# histogram of late arrivals
set bins [dict create]
foreach item $arrivals {
  dict incr bins [expr {10 * int(floor([lindex $item 0] / 10.0))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  note [format "%s arrivals %d to %d ps: %d sinks" $corner $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

# The limits are clk_core's, whose root the DMA shares. clk_out's figures are reported only.
if {$tree_clock eq "clk_core"} {
  foreach {name value limit} [list insertion $latest 350 skew $spread 80] {
    set verdict PASS
    if {$value > $limit} {
      set verdict FAIL
      set failed 1
    }
    note [format "%s %s %s %.1f ps (limit %d ps)" $verdict $corner $name $value $limit]
  }
}
close $report
if {$failed} {
  exit 1
}
