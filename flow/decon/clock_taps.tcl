proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock domains
# The free clock and each gate's clock, with every register pin on them, and
# the macro clock pins with the index of their domain.
proc clock_domains {root_net} {
  set domains {}
  set sram_pins {}
  set queue [list [list $root_net NULL]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_pins [list $iterm [llength $domains]]
      } else {
        lappend sinks $iterm
      }
    }
    lappend domains [list $net $gate $sinks]
  }
  return [list $domains $sram_pins]
}

# A region is halved across its longer side.
proc halve {x0 y0 x1 y1} {
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  if {$x1 - $x0 >= $y1 - $y0} {
    return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
  }
  return [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
}

proc leaf_regions {core levels} {
  set regions [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach region $regions {
      lappend next {*}[halve {*}[lrange $region 0 3]]
    }
    set regions $next
  }
  return $regions
}

proc region_of {regions x y} {
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  set best 0
  set best_distance -1
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# A group over tap_sinks is cut into equal parts across its longer side.
proc bisect {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $points] * $first / $parts}]
  return [concat [bisect [lrange $points 0 [expr {$cut - 1}]] $first] [bisect [lrange $points $cut end] [expr {$parts - $first}]]]
}

# register groups
# Every register pin joins the leaf region around it, one group for each
# domain, and each group is cut into taps of at most tap_sinks registers, in
# the order of the tree's tap names. A group smaller than one of the builder's
# clusters is left to a branch built by hand. The builder would give it a
# light and early tree, and joining it to the next group of its domain would
# stretch that whole group's tree.
proc clock_taps {domains regions cluster_sinks tap_sinks} {
  set groups [dict create]
  set domain_index 0
  foreach domain $domains {
    foreach iterm [lindex $domain 2] {
      dict lappend groups [list $domain_index [region_of $regions {*}[center $iterm]]] [concat [center $iterm] [list $iterm]]
    }
    incr domain_index
  }

  set strays {}
  set kept [dict create]
  dict for {key points} $groups {
    if {[llength $points] >= $cluster_sinks} {
      dict set kept [lindex $key 0] 1
    }
  }
  dict for {key points} $groups {
    if {[llength $points] < $cluster_sinks && [dict exists $kept [lindex $key 0]]} {
      lappend strays [list [lindex $key 0] $points]
      dict unset groups $key
    }
  }

  set taps {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key domain_index region
    set parts [expr {int(ceil(double([llength [dict get $groups $key]]) / $tap_sinks))}]
    foreach points [bisect [dict get $groups $key] $parts] {
      lappend taps [list $domain_index $region $points]
    }
  }
  return [list $taps $strays]
}
