# buffers of the fanout trees and their repairs, smallest first
set fanout_buffer_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The loads below a net through its buffers, those buffers, and each load's
# number of buffer levels. A port buffer counts as a load.
proc buffered_loads {net {depth 0}} {
  set loads {}
  set buffers {}
  set depths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
      lappend buffers $inst
      lassign [buffered_loads [$output getNet] [expr {$depth + 1}]] below_loads below_buffers below_depths
      lappend loads {*}$below_loads
      lappend buffers {*}$below_buffers
      lappend depths {*}$below_depths
    } else {
      lappend loads $iterm
      lappend depths $depth
    }
  }
  return [list $loads $buffers $depths]
}

# The net above a net's buffers, up to a gate, a register or a port's buffer.
proc buffer_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      return $net
    }
    set net $input
  }
}

# Points are cut across the longer side of their box into equal parts.
proc cluster {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $points] * $first / $parts}]
  return [concat [cluster [lrange $points 0 [expr {$cut - 1}]] $first] [cluster [lrange $points $cut end] [expr {$parts - $first}]]]
}

# Nets whose driver is a gate, a register or an input port's buffer and which
# reach more than loads_over loads through buffers. Clock nets and nets to
# clock pins stay with the clock tree.
proc high_fanout_nets {loads_over} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]] == 0} {
        continue
      }
    }
    set loads [lindex [buffered_loads $net] 0]
    if {[llength $loads] <= $loads_over} {
      continue
    }
    set clock 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

# balanced buffer tree
# The net's buffers are removed, its loads are cut into groups of at most limit
# by location, and each group gets a buffer at its centre. The buffers are
# grouped the same way, level by level, until the driver has at most limit
# loads. The result is the number of loads, the number of buffers removed and
# the new buffers, level by level from the loads up.
proc buffer_tree {net limit master name} {
  set block [ord::get_db_block]
  lassign [buffered_loads $net] loads buffers
  foreach inst $buffers {
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  set points {}
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }

  set levels {}
  while {[llength $points] > $limit} {
    set next {}
    set level {}
    foreach group [cluster $points [expr {int(ceil(double([llength $points]) / $limit))}]] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer_name ${name}_[llength $levels]_[llength $level]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${buffer_name}_net]
      [$buffer findITerm Y] connect $output_net
      foreach point $group {
        [lindex $point 2] connect $output_net
      }
      lappend level $buffer
      lappend next [list $x $y [$buffer findITerm A]]
    }
    lappend levels $level
    set points $next
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }
  return [list [llength $loads] [llength $buffers] $levels]
}

# Each buffer takes the smallest cell whose slew at its loads stays within
# max_slew (ps). Buffers are taken in the order given.
proc size_buffers {buffers buffer_cells max_slew} {
  foreach buffer $buffers {
    set loads [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"]
    foreach cell $buffer_cells {
      replace_cell [$buffer getName] $cell
      set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
      if {$slew <= $max_slew} {
        break
      }
    }
  }
}

# names of the block's buffers, and the buffers not among them
proc buffer_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc new_buffers {names} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $names [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Each net gets a balanced tree, built of the largest buffer cell, and then
# sized from the last level to the first, so that a buffer is sized with its
# own loads final and a strong driver above.
proc fanout_trees {nets limit max_slew {prefix fanout_tree}} {
  global fanout_buffer_cells
  set master [[ord::get_db] findMaster [lindex $fanout_buffer_cells end]]
  set trees {}
  foreach net $nets {
    set name [$net getName]
    lassign [buffer_tree $net $limit $master ${prefix}_[llength $trees]] loads removed levels
    puts "fanout tree: $name, $loads loads, $removed buffers replaced by [llength [concat {*}$levels]] in [llength $levels] levels"
    lappend trees $levels
  }

  estimate_parasitics -placement
  foreach levels $trees {
    foreach level $levels {
      size_buffers $level $fanout_buffer_cells $max_slew
    }
  }
  estimate_parasitics -placement
}
