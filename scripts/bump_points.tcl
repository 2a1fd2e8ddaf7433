# bump array of the SoC over the block: 16 um pads on a 50 um pitch per rail
set bump(pitch) 50.0
set bump(pad) 16.0
set bump(step) 4.0
set bump(offset,VDD) {25.0 25.0}
set bump(offset,VSS) {50.0 50.0}

proc m9_straps {block net_name} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $found
}

# Feed points of one rail: every bump feeds each M9 strap of its net that crosses
# its pad, at points along the strap inside the pad. Returns the count of bumps
# that feed at least one point, and the points in um.
proc bump_points {block net_name} {
  global bump
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [expr {double([$die xMax]) / $dbu}]
  set die_y [expr {double([$die yMax]) / $dbu}]
  set pitch $bump(pitch)
  set pad $bump(pad)
  set step $bump(step)
  set strap_list [m9_straps $block $net_name]
  if {![llength $strap_list]} {
    error "no M9 straps on $net_name"
  }

  # The array continues past the block, so the first bump is the one whose pad
  # still reaches the die's lower or left edge.
  lassign $bump(offset,$net_name) first_x first_y
  set first_x [expr {fmod($first_x, $pitch)}]
  set first_y [expr {fmod($first_y, $pitch)}]
  if {$first_x - $pad / 2 > 0} {
    set first_x [expr {$first_x - $pitch}]
  }
  if {$first_y - $pad / 2 > 0} {
    set first_y [expr {$first_y - $pitch}]
  }

  set points {}
  set bumps 0
  for {set bump_x $first_x} {$bump_x - $pad / 2 < $die_x} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $first_y} {$bump_y - $pad / 2 < $die_y} {set bump_y [expr {$bump_y + $pitch}]} {
      set fed 0
      foreach strap $strap_list {
        lassign $strap x_low y_low x_high y_high
        set x [expr {($x_low + $x_high) / 2}]
        if {abs($x - $bump_x) > $pad / 2} {
          continue
        }
        for {set y [expr {$bump_y - $pad / 2 + $step / 2}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
          if {$y > $y_low && $y < $y_high} {
            lappend points [list $x $y]
            set fed 1
          }
        }
      }
      incr bumps $fed
    }
  }
  return [list $bumps $points]
}
