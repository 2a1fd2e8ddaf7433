# clock wire estimate
# The platform's clock wire figure (51 ohm/um) is far above M5's 19, where the tree runs.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clk_core nets: the port net and each clock gate's output behind it
set core_net [$block findNet clk_core]
set gated_nets {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops, so their clock pins leave the nets here and join the flops'
# leaf nets once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  lappend sram_pins [list $pin [$net getName]]
  $pin disconnect
}

# sink centroid
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach net [concat [list $core_net] $gated_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
}
foreach entry $sram_pins {
  lassign [center [lindex $entry 0]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set centroid_x [expr {round($sum_x / $sinks)}]
set centroid_y [expr {round($sum_y / $sinks)}]
puts [format "clock: %d clk_core sinks, centroid at %.1f %.1f um" $sinks \
  [expr {double($centroid_x) / $dbu}] [expr {double($centroid_y) / $dbu}]]

# trunk
# From the pin at the southwest corner the trunk runs north on M7 to the
# centroid's row and east on M6 to the centroid, with a buffer every
# trunk_step um and the last one at the centroid. Its nets take twice the
# width and spacing on M6 and M7.
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_step 60.0
set pin_box [[$block findBTerm clk_core] getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [$pin_box yMax]
set core [$block getCoreArea]
set start_y [expr {max($start_y, [$core yMin])}]
set length [expr {abs($centroid_y - $start_y) + abs($centroid_x - $start_x)}]
set stages [expr {max(1, int(ceil($length / ($trunk_step * $dbu))))}]
set points {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  set rise [expr {abs($centroid_y - $start_y)}]
  if {$along <= $rise} {
    lappend points [list $start_x [expr {$start_y + $along}]]
  } else {
    lappend points [list [expr {$start_x + ($along - $rise)}] $centroid_y]
  }
}

set ndr_width {}
set ndr_spacing {}
foreach name {M6 M7} {
  set layer [[$db getTech] findLayer $name]
  lappend ndr_width $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend ndr_spacing $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing

set sinks_of_root {}
foreach iterm [$core_net getITerms] {
  lappend sinks_of_root $iterm
}
set driver_net $core_net
set trunk_nets [list $core_net]
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_cell clock_trunk_$index]
  set x [expr {[lindex $point 0] - [$trunk_cell getWidth] / 2}]
  set y [expr {[lindex $point 1] - [$trunk_cell getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$trunk_cell getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$trunk_cell getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_net_$index]
  [$buffer findITerm Y] connect $driver_net
  lappend trunk_nets $driver_net
  incr index
}
set tap_net $driver_net
foreach iterm $sinks_of_root {
  $iterm disconnect
  $iterm connect $tap_net
}
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "clock: trunk of $stages BUFx16f over [format %.1f [expr {double($length) / $dbu}]] um"

# tree
# The tree is built below the trunk's last buffer and below each clock gate,
# and for clk_out from its pin.
set clock_nets [list [$tap_net getName]]
foreach net $gated_nets {
  lappend clock_nets [$net getName]
}
lappend clock_nets clk_out
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tech(clock_cells) \
  -clk_nets $clock_nets -sink_clustering_enable -balance_levels -apply_ndr none

# SRAM clock pins on the register tree
# Each macro joins the leaf net, below its own root, whose driver is nearest its clock pin.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master]} {
        set has_flop 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$has_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $sram_pins {
  lassign $entry pin root_name
  set root [expr {$root_name eq "clk_core" ? $tap_net : [$block findNet $root_name]}]
  lassign [center $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center $iterm] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net below $root_name for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
