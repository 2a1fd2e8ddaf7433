source flow/decon/setup.tcl
source $::env(FLOW_TECH)/platform.tcl
set out $::env(FLOW_OUT)
file mkdir $out

set results {}
proc result {status rule text} {
  lappend ::results "$status $rule: $text"
}

# One database or DEF stands for both the floorplan and the placed design when only one is given.
if {[info exists ::env(CHECK_DEF)]} {
  read_lef [lindex $tech(lef) 0]
  foreach lef $tech(macro_lefs) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set floorplan_block [ord::get_db_block]
  set placed_block $floorplan_block
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
  set floorplan_block [[$floorplan_db getChip] getBlock]
  read_db $::env(CHECK_PLACED)
  set placed_block [ord::get_db_block]
}
set scan_expected [expr {[info exists ::env(CHECK_SCAN_EXPECTED)] && $::env(CHECK_SCAN_EXPECTED)}]

set block $placed_block
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# utilization at the floorplan
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
set target [expr {100.0 * $floorplan(utilization)}]
if {abs($utilization - $target) <= 1.5} {
  result PASS utilization [format "%.2f%% against %.0f%%" $utilization $target]
} else {
  result FAIL utilization [format "%.2f%% against %.0f%% (1.5 points allowed)" $utilization $target]
}

# outline
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $floorplan(aspect)) <= 0.02} {
  result PASS aspect [format "core %.2f x %.2f um, %.3f:1 with the long side east-west" $core_width $core_height $aspect]
} else {
  result FAIL aspect [format "core %.2f x %.2f um, %.3f:1 against %.1f:1 east-west" $core_width $core_height $aspect $floorplan(aspect)]
}

# die against the fixed outline and the specification's die limits
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set fixed_width [expr {$floorplan(core_width) + 2 * $floorplan(core_margin)}]
set fixed_height [expr {$floorplan(core_height) + 2 * $floorplan(core_margin)}]
set channel [open signoff/$design(grade).limits.toml]
set limits [read $channel]
close $channel
if {![regexp {figure = "die_area_um2"\s*\nmax = ([\d.]+)} $limits -> area_max]
    || ![regexp {figure = "die_aspect"\s*\n[^\n]*\nmin = ([\d.]+)\s*\nmax = ([\d.]+)} $limits -> aspect_min aspect_max]} {
  result FAIL outline "die_area_um2 or die_aspect not found in signoff/$design(grade).limits.toml"
} elseif {abs($die_width - $fixed_width) > 0.001 || abs($die_height - $fixed_height) > 0.001
    || $die_width * $die_height > $area_max
    || $die_width / $die_height < $aspect_min || $die_width / $die_height > $aspect_max} {
  result FAIL outline [format "die %.3f x %.3f um (%.0f um2, %.3f:1) against the fixed %.3f x %.3f um, at most %s um2 and %s to %s:1" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    $fixed_width $fixed_height $area_max $aspect_min $aspect_max]
} else {
  result PASS outline [format "die %.3f x %.3f um (%.0f um2, %.3f:1), the fixed outline, within %s um2 and %s to %s:1" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $area_max $aspect_min $aspect_max]
}

# macros by edge
# Transposes and OTFs stand on the north edge, line and quarter stores on the
# south edge in the east half. Read data pins (rd_out) must lie in the half of
# each macro nearer the core centre, which R0 or MY gives on the north edge and
# MX or R180 on the south edge.
set edge_of(fakeram7_256x32) north
set edge_of(fakeram_256x128) north
set edge_of(fakeram_256x64) south
set edge_of(fakeram7_64x28) south
set allowed(north) {R0 MY}
set allowed(south) {MX R180}
set macros {}
set macro_faults {}
set halo_faults {}
set tolerance [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![info exists edge_of([$master getName])]} {
    lappend macro_faults "$name: [$master getName] has no place in the plan"
    continue
  }
  set edge $edge_of([$master getName])
  if {$edge eq "north" && abs([$box yMax] - [$core yMax]) > $tolerance} {
    lappend macro_faults "$name is not flush with the north edge"
  }
  if {$edge eq "south" && abs([$box yMin] - [$core yMin]) > $tolerance} {
    lappend macro_faults "$name is not flush with the south edge"
  }
  if {$edge eq "south" && [$box xMin] < [$core xMin] + [$core dx] / 2} {
    lappend macro_faults "$name lies outside the east half"
  }
  if {$orient ni $allowed($edge)} {
    lappend macro_faults "$name is $orient on the $edge edge, expected one of $allowed($edge)"
  }
  set read_pin [$inst findITerm {rd_out[0]}]
  if {$read_pin eq "NULL"} {
    lappend macro_faults "$name has no rd_out\[0\] pin"
  } else {
    set pin_y [[$read_pin getBBox] yMin]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($edge eq "north" && $pin_y > $middle) || ($edge eq "south" && $pin_y < $middle)} {
      lappend macro_faults "$name has its read data pins away from the core centre"
    }
  }
  set halo [$inst getHalo]
  set needed [expr {round($floorplan(macro_halo) * $dbu)}]
  if {$halo eq "NULL"} {
    lappend halo_faults "$name has no halo"
  } elseif {[$halo xMin] < $needed || [$halo yMin] < $needed || [$halo xMax] < $needed || [$halo yMax] < $needed} {
    lappend halo_faults "$name has a halo under $floorplan(macro_halo) um"
  }
}
if {[llength $macros] != 12} {
  lappend macro_faults "[llength $macros] macros, the plan has 12"
}
if {[llength $macro_faults]} {
  result FAIL macros [join $macro_faults "; "]
} else {
  result PASS macros "[llength $macros] macros on their edges, read data toward the centre"
}
if {[llength $halo_faults]} {
  result FAIL halo [join $halo_faults "; "]
} else {
  result PASS halo "every macro has a halo of at least $floorplan(macro_halo) um"
}

# keep-outs
# No row may enter a macro's halo, and each open channel between two macros of
# one edge needs a soft blockage at its mouth.
set keepout_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($floorplan(macro_halo) * $dbu) - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$area xMax] &&
        [$area yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$area yMax]} {
      lappend keepout_faults "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
foreach edge {north south} {
  set boxes {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[info exists edge_of($master)] && $edge_of($master) eq $edge} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] left_x0 left_x1 left_y0 left_y1 left_name
    lassign [lindex $boxes $i] right_x0 right_x1 right_y0 right_y1 right_name
    if {$right_x0 - $left_x1 <= 2 * round($floorplan(macro_halo) * $dbu)} {
      continue
    }
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] < $right_x0 && [$area xMax] > $left_x1} {
        set found 1
      }
    }
    if {!$found} {
      lappend keepout_faults "no soft blockage in the channel between $left_name and $right_name"
    }
  }
}
if {[llength $keepout_faults]} {
  result FAIL keepout [join [lrange $keepout_faults 0 9] "; "]
} else {
  result PASS keepout "halos free of rows, a soft blockage in every channel"
}

# pins by interface
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set pin_faults {}
set signal_pins 0
set west_end [expr {[$die xMin] + [$die dx] / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge [pin_edge $bterm]
  set x [[$bterm getBBox] xMin]
  if {[regexp {^(s_axis_|status_|rst_core_n$|clk_core$)} $name]} {
    if {$edge ne "south" || $x > $west_end} {
      lappend pin_faults "$name on the $edge edge, expected the south edge in the west half"
    }
  } elseif {[regexp {^(m_axis_|clk_out$|rst_out_n$)} $name]} {
    if {$edge ne "east"} {
      lappend pin_faults "$name on the $edge edge, expected the east edge"
    }
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    if {$edge ne "north"} {
      lappend pin_faults "$name on the $edge edge, expected the north edge"
    }
  } else {
    lappend pin_faults "$name belongs to no interface of the plan"
  }
}
set clock_pin [$block findBTerm clk_core]
if {$clock_pin ne "NULL" && [[$clock_pin getBBox] xMin] > [$core xMin] + round(5.0 * $dbu)} {
  lappend pin_faults "clk_core lies [format %.1f [um [expr {[[$clock_pin getBBox] xMin] - [$core xMin]}]]] um from the southwest corner"
}
if {[llength $pin_faults]} {
  result FAIL pins [join [lrange $pin_faults 0 9] "; "]
} else {
  result PASS pins "$signal_pins signal pins on the edges of their interfaces"
}

# routing layers
# Signals use M1 to M7 (M1 for cell pins only) and the mesh uses M8 and M9.
set tech_db [[ord::get_db] getTech]
set top_signal [[$tech_db findLayer [lindex $layers(signal) 1]] getRoutingLevel]
set layer_faults {}
if {$layers(signal) ne {M2 M7} || $layers(power) ne {M8 M9}} {
  lappend layer_faults "flow settings give signals $layers(signal) and power $layers(power)"
}
set bottom_signal [[$tech_db findLayer [lindex $layers(signal) 0]] getRoutingLevel]
if {[$block getMinRoutingLayer] != $bottom_signal || [$block getMaxRoutingLayer] != $top_signal} {
  lappend layer_faults "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], expected $bottom_signal to $top_signal"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set found {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend found [$layer getName]
        }
      }
    }
  }
  foreach layer $layers(power) {
    if {$layer ni $found} {
      lappend layer_faults "$net_name has no $layer straps"
    }
  }
}
if {[llength $layer_faults]} {
  result FAIL layers [join [lrange $layer_faults 0 9] "; "]
} else {
  result PASS layers "signal pins and settings within M2-M7, M8 and M9 straps on VDD and VSS"
}

# scan
# A flop is stitched when its SI traces back, through buffers and inverters, to
# another flop's QN or to a scan_in port, and not to its own QN.
proc scan_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}
set flops 0
set plain 0
set stitched 0
set heads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {![string match SDF* $master]} {
    continue
  }
  incr flops
  set source [scan_source [$inst findITerm SI]]
  if {$source ne "" && $source ne [$inst getName]} {
    incr stitched
  }
  if {[string match scan_in* $source]} {
    dict incr heads $source
  }
}

# every scan_in port heads exactly one chain once the chains are stitched
set ports 0
set unused {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr ports
    if {![dict exists $heads [$bterm getName]] || [dict get $heads [$bterm getName]] != 1} {
      lappend unused [$bterm getName]
    }
  }
}
if {$plain > 0 && $flops > 0} {
  result FAIL scan "$plain flops are not scan flops"
} elseif {$stitched == 0 && !$scan_expected} {
  result SKIP scan "chains are not stitched yet ($flops scan flops, each SI on its own QN)"
} elseif {$stitched == 0} {
  result FAIL scan "chains are expected, and none is stitched"
} elseif {$stitched < $flops || [llength $unused] > 0} {
  result FAIL scan "$stitched of $flops scan inputs are stitched, and [llength $unused] of $ports scan_in ports do not head exactly one chain"
} else {
  result PASS scan "$stitched of $flops scan inputs are stitched, one chain from each of the $ports scan_in ports"
}

# A measured miss of a rule stands as open where the pending list names the rule's key
# (floorplan_RULE and the grade's suffix); the bad case runs without a list.
set listed {}
if {[info exists ::env(CHECK_PENDING)]} {
  set pending [open $::env(CHECK_PENDING)]
  foreach row [split [read $pending] \n] {
    lappend listed [lindex [split [string trim $row]] 0]
  }
  close $pending
}

set report [open $out/floorplan_check.txt w]
set failed 0
foreach line $results {
  if {[regexp {^FAIL (\S+): (.*)$} $line -> rule text]} {
    if {[info exists ::env(CHECK_PENDING)] && "floorplan_$rule$::env(CHECK_PENDING_SUFFIX)" in $listed} {
      set line "OPEN $rule: $text (listed in $::env(CHECK_PENDING) as floorplan_$rule$::env(CHECK_PENDING_SUFFIX))"
    } else {
      incr failed
    }
  }
  puts $report $line
  puts $line
}
close $report
exit [expr {$failed ? 1 : 0}]
