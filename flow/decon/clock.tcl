# clock wire estimate
# The platform's clock wire figure (51 ohm/um) is far above M5's 19, where the tree runs.
set_wire_rc -clock -layer M5

source flow/decon/clock_taps.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock buffers are the SLVT twins of the kit's clock cells, which take about
# 50 ps off the insertion delay for a few hundred cells of the SLVT share.
set clock_buffers {}
foreach cell $tech(clock_cells) {
  lappend clock_buffers [regsub {_L$} $cell _SL]
}
set tree_cell [$db findMaster [lindex $clock_buffers end]]
set gate_cell [$db findMaster $clock_tree(gate_cell)]
set tap_cell [$db findMaster $clock_tree(tap_cell)]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point on a macro or its halo moves to the nearest free edge.
proc free_point {x y} {
  global block dbu macro_boxes
  set halo [expr {3 * $dbu}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y0 [expr {$y0 - $halo}]
    set y1 [expr {$y1 + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $halo), [$core xMax] - $halo)}]
  set y [expr {min(max($y, [$core yMin] + $halo), [$core yMax] - $halo)}]
  return [list $x $y]
}

# Cells that share a point stand in a column, one row each, so that
# legalising moves none of them far from it.
set stacks [dict create]
proc place_cell {inst x y} {
  global stacks tech dbu
  lassign [free_point $x $y] x y
  set count [expr {[dict exists $stacks "$x $y"] ? [dict get $stacks "$x $y"] : 0}]
  dict set stacks "$x $y" [expr {$count + 1}]
  set offset [expr {($count + 1) / 2 * ($count % 2 ? 1 : -1)}]
  set y [expr {$y + round($offset * $tech(row_height) * $dbu)}]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at x y fed from input, driving a new net of its own.
proc add_buffer {name x y input {master ""}} {
  global block tree_cell
  if {$master eq ""} {
    set master $tree_cell
  }
  set inst [odb::dbInst_create $block $master $name]
  place_cell $inst $x $y
  [$inst findITerm A] connect $input
  set net [clock_net ${name}_net]
  [$inst findITerm Y] connect $net
  return $net
}

# A copy of a clock gate at x y with the gate's enables, fed from input.
proc add_gate_copy {gate suffix x y input} {
  global block gate_cell
  set copy [odb::dbInst_create $block $gate_cell [$gate getName]_$suffix]
  place_cell $copy $x $y
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm CLK] connect $input
  set net [clock_net [[[$gate findITerm GCLK] getNet] getName]_$suffix]
  [$copy findITerm GCLK] connect $net
  return $net
}

# clock domains
set root_net [$block findNet clk_core]
lassign [clock_domains $root_net] domains sram_pins
foreach domain $domains {
  set gate [lindex $domain 1]
  if {$gate ne "NULL"} {
    $gate swapMaster $gate_cell
  }
}

# SRAM clock pins
# The builder would put the macros on a tree of their own, clocked well before
# the flops, so their pins leave the nets here and get branches built by hand.
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}

# trunk
# From the corner pin east along the south edge, then north to the centre of
# the core, with a repeater at the pin and at every step after it.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box [[$block findBTerm clk_core] getBBox]
set start_x [expr {max([$pin_box xMin], [$core xMin] + 2 * $dbu)}]
set start_y [expr {max([$pin_box yMin], [$core yMin] + 2 * $dbu)}]
set run [expr {$centre_x - $start_x}]
set length [expr {$run + $centre_y - $start_y}]
set step [expr {round($clock_tree(repeater_step) * $dbu)}]
set driver_net $root_net
set trunk_nets {}
for {set along 0} {$along < $length - $step / 2} {incr along $step} {
  if {$along <= $run} {
    set x [expr {$start_x + $along}]
    set y $start_y
  } else {
    set x $centre_x
    set y [expr {$start_y + $along - $run}]
  }
  set driver_net [add_buffer clock_trunk_[llength $trunk_nets] $x $y $driver_net]
  lappend trunk_nets $driver_net
}
puts [format "clock: trunk of %d repeaters over %.1f um" [llength $trunk_nets] [expr {double($length) / $dbu}]]

# distribution
# Each level halves its regions across the longer side and puts a buffer at
# the centre of each, so every leaf point sees the same buffers and the same
# wire lengths from the centre.
set regions [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $driver_net]]
set spine_nets {}
for {set level 0} {$level < $clock_tree(levels)} {incr level} {
  set next {}
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1 input
    set net [add_buffer clock_spine_${level}_$index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $input]
    lappend spine_nets $net
    foreach half [halve $x0 $y0 $x1 $y1] {
      lappend next [concat $half [list $net]]
    }
    incr index
  }
  set regions $next
}

# trunk rule
# The kit's width tables allow no double width on M4 to M7 (the next legal width
# is five tracks), so the trunk and the distribution get double spacing at the
# default width.
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
foreach net [concat $trunk_nets $spine_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# register groups
# Stitching orders the scan chains by these same taps, so the grouping stays in clock_taps.tcl.
lassign [clock_taps $domains $regions $clock_tree(cluster_sinks) $clock_tree(tap_sinks)] taps strays

# taps
# Every group gets a tap at its region's leaf point: a tree buffer for the free
# clock, and for a gated domain its clock gate or a copy of it, with the same
# enable and test enable. The gate then sits where a buffer sits on every other
# path, so gated and free registers see the same stages.
set tap_nets {}
set gate_used [dict create]
set tap_index 0
foreach tap $taps {
  lassign $tap domain_index region points
  lassign [lindex $domains $domain_index] domain_net gate
  lassign [lindex $regions $region] x0 y0 x1 y1 input
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$gate eq "NULL"} {
    set net [add_buffer clock_tap_$tap_index $x $y $input $tap_cell]
  } elseif {![dict exists $gate_used [$gate getName]]} {
    dict set gate_used [$gate getName] 1
    place_cell $gate $x $y
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $input
    set net $domain_net
  } else {
    set net [add_gate_copy $gate tap$tap_index $x $y $input]
  }
  foreach point $points {
    set iterm [lindex $point 2]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend tap_nets [$net getName]
  incr tap_index
}

# leaf loads
# A leaf point whose region holds many taps drives them late, so a leaf buffer
# with more than leaf_taps taps gets copies beside it on the same input, each
# taking an equal share of the taps. A leaf_taps of 0 keeps one buffer a leaf.
if {$clock_tree(leaf_taps) > 0} {
  set by_leaf [dict create]
  foreach name $tap_nets {
    set tap_inst [[[$block findNet $name] getFirstOutput] getInst]
    foreach iterm [$tap_inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict lappend by_leaf [[$iterm getNet] getName] $iterm
      }
    }
  }
  dict for {leaf_name inputs} $by_leaf {
    set copies [expr {int(ceil(double([llength $inputs]) / $clock_tree(leaf_taps)))}]
    if {$copies < 2} {
      continue
    }
    set leaf_inst [[[$block findNet $leaf_name] getFirstOutput] getInst]
    set feed [[$leaf_inst findITerm A] getNet]
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set leaf_x [expr {$leaf_x + [[$leaf_inst getMaster] getWidth] / 2}]
    set leaf_y [expr {$leaf_y + [[$leaf_inst getMaster] getHeight] / 2}]
    for {set copy 1} {$copy < $copies} {incr copy} {
      set net [add_buffer [$leaf_inst getName]_copy$copy $leaf_x $leaf_y $feed]
      assign_ndr -ndr clock_trunk -net [$net getName]
      for {set index $copy} {$index < [llength $inputs]} {incr index $copies} {
        set iterm [lindex $inputs $index]
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts "clock: [llength $inputs] taps at [$leaf_inst getName] shared by $copies leaf buffers"
  }
}

# hand-built branches
# A macro clock pin or a stray group gets a tap of its own domain at its
# region's leaf point and two tree buffers, one halfway and one at its loads,
# which stand for the builder's root and leaf buffers on the register paths.
proc hand_branch {name domain_index x y} {
  global domains regions tap_cell
  set gate [lindex $domains $domain_index 1]
  lassign [lindex $regions [region_of $regions $x $y]] x0 y0 x1 y1 input
  set tap_x [expr {($x0 + $x1) / 2}]
  set tap_y [expr {($y0 + $y1) / 2}]
  if {$gate eq "NULL"} {
    set net [add_buffer clock_${name}_tap $tap_x $tap_y $input $tap_cell]
  } else {
    set net [add_gate_copy $gate $name $tap_x $tap_y $input]
  }
  set net [add_buffer clock_${name}_mid [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}] $net]
  return [add_buffer clock_$name $x $y $net]
}

set index 0
foreach entry $sram_pins {
  lassign $entry pin domain_index
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  if {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  $pin connect [hand_branch sram$index $domain_index $x [$pin_box yMin]]
  incr index
}

set index 0
foreach stray $strays {
  lassign $stray domain_index points
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set net [hand_branch stray$index $domain_index [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}

puts "clock: [llength $tap_nets] taps at [llength $regions] leaf points, [llength $sram_pins] SRAM and [llength $strays] stray branches"
detailed_placement

# tree below the taps
# The builder moves the driver of each net it is given to the centre of the
# net's registers, so the taps are fixed while it runs to keep them at the
# leaf points.
set taps {}
foreach name $tap_nets {
  lappend taps [[[$block findNet $name] getFirstOutput] getInst]
}
foreach inst $taps {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [concat $tap_nets clk_out] -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_tree(cluster_sinks) -sink_clustering_max_diameter 25 -apply_ndr none
foreach inst $taps {
  $inst setPlacementStatus PLACED
}
detailed_placement
