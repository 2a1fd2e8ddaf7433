source flow/lib/common.tcl

load_stage $::env(FLOW_IN) {ss ff}
estimate_parasitics -placement

# design rules
# The fanout limit is the flow's own and not in the SDC, so sign-off keeps the
# Liberty limits.
set_max_fanout $place(max_fanout) [current_design]

# fanout trees
# The repair chains buffers on a net of many loads, so a net of more than two
# buffers' worth of loads gets a balanced tree first, each buffer sized for 60 ps
# of slew at its loads.
source flow/lib/fanout_tree.tcl
fanout_trees [high_fanout_nets [expr {2 * $place(max_fanout)}]] $place(max_fanout) 60

# The repair's buffers take the same sizes, since it leaves x2 buffers on up to
# 20 loads at about 250 ps of slew.
set buffers_before [buffer_names]
repair_design -max_wire_length $route(max_wire_length)
estimate_parasitics -placement
size_buffers [new_buffers $buffers_before] $fanout_buffer_cells 60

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

# nets across a macro
# A macro blocks M1 to M4, so a net whose loads lie beyond one routes over it or
# around it, at up to twice the placement estimate's length (R033: 9.7 fF
# estimated and 18.5 fF routed on the OTF write data). Those loads get a buffer
# at the driver, so that a strong cell drives the wire that crosses.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$y1 == $y2 && $y1 > $bottom && $y1 < $top && min($x1, $x2) < $left && max($x1, $x2) > $right} {
      return 1
    }
    if {$x1 == $x2 && $x1 > $left && $x1 < $right && min($y1, $y2) < $bottom && max($y1, $y2) > $top} {
      return 1
    }
  }
  return 0
}

# Both L-shaped routes between the points cross a macro.
proc blocked {x1 y1 x2 y2} {
  expr {([crosses_macro $x1 $y1 $x2 $y1] || [crosses_macro $x2 $y1 $x2 $y2]) &&
    ([crosses_macro $x1 $y1 $x1 $y2] || [crosses_macro $x1 $y2 $x2 $y2])}
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

estimate_parasitics -placement
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[regexp {^BUFx(\d+)} [[[$driver getInst] getMaster] getName] -> drive] && $drive >= 6} {
    continue
  }
  lassign [pin_point $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [blocked $driver_x $driver_y {*}[pin_point $iterm]]} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    lappend crossings [list [$net getName] $driver_x $driver_y $far]
  }
}

# The tool adds a number to the buffer's name, so the buffer is found as the
# far loads' new driver.
foreach crossing $crossings {
  lassign $crossing net_name x y far
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[sta::sta_to_db_pin $pin] in $far} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [llength $far]} {
    error "$net_name: [llength $pins] of [llength $far] far loads found in the timing graph"
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net_name -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macro_crossing
  set buffer [[[[lindex $far 0] getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
    error "no crossing buffer on $net_name"
  }
}
puts "place: [llength $crossings] nets across a macro get a BUFx6f at the driver"
detailed_placement
check_placement

# setup repair
# Both corners are loaded, so sizing and buffers keep the fast corner's slew
# and capacitance limits while setup is repaired against the slow one.
estimate_parasitics -placement
repair_setup -setup_margin $margin(place) -repair_tns $place(tns_end_percent)
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement
report_stage place
report_vt place
report_cell_usage

global_connect
save_stage place
