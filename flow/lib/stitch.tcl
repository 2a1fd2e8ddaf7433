source flow/lib/common.tcl
source flow/decon/clock_taps.tcl

load_stage $::env(FLOW_IN) {ss ff}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# flops by domain, from the swap stage's list
# Synchroniser first stages stay out of the chains, with SI tied low, so that
# only the foreign signal enters them and their QN feeds only the second stage
# in every mode. Tying SI to D instead would open a timed path around the
# crossing's bound, which names the D pins.
set tie_low [$db findMaster [lindex $tech(tie_low) 0]]
set tie_pin [lindex $tech(tie_low) 1]
set flops(clk_core) {}
set flops(clk_out) {}
set excluded 0
set list [open $::env(FLOW_FLOPS)]
while {[gets $list line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name domain role]} {
    error "unparsed line in $::env(FLOW_FLOPS): $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name not in the database"
  }
  if {$role eq "sync_first"} {
    set tie [odb::dbInst_create $block $tie_low ${name}_scan_tie]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_scan_low]
    [$tie findITerm $tie_pin] connect $tie_net
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $tie_net
    incr excluded
    continue
  }
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
close $list

# clock taps
# The leaf regions, and the registers of each tap and stray branch that the
# clock tree stage will build on this placement, with the tap's region.
proc register_taps {} {
  global block clock_tree
  set regions [leaf_regions [$block getCoreArea] $clock_tree(levels)]
  lassign [clock_domains [$block findNet clk_core]] domains
  lassign [clock_taps $domains $regions $clock_tree(cluster_sinks) $clock_tree(tap_sinks)] taps strays
  set units {}
  foreach tap $taps {
    lappend units [list [lindex $tap 1] [lindex $tap 2]]
  }
  foreach stray $strays {
    set points [lindex $stray 1]
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend units [list [region_of $regions [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]] $points]
  }
  return [list $regions $units]
}

# Nearest neighbour walk from x y, returning the order and the last point.
proc walk {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order $entry
    lassign $entry inst x y
  }
  return [list $order $x $y]
}

# clk_core chains by tap
# One path visits the leaf regions column by column, down the first column and
# up the next, and takes every tap of a region whole before the next, so that a
# shift path joins two taps only where the path leaves a tap. The path is then
# cut into 16 chains of equal length, a cut moving by up to two flops to fall
# between two taps.
lassign [register_taps] regions units
set chain_flops [dict create]
foreach entry $flops(clk_core) {
  dict set chain_flops [lindex $entry 0] 1
}
set columns [lsort -integer -unique [lmap region $regions {expr {[lindex $region 0] + [lindex $region 2]}}]]
set region_order {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set column [lsearch -exact $columns [expr {$x0 + $x1}]]
  set row [expr {$column % 2 ? $y0 + $y1 : -($y0 + $y1)}]
  lappend region_order [list [llength $region_order] $column $row]
}
set region_order [lsort -integer -index 1 [lsort -integer -index 2 $region_order]]

set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMax]
set path {}
set unit_of {}
set unit_index 0
foreach region [lmap entry $region_order {lindex $entry 0}] {
  set pending {}
  foreach unit $units {
    lassign $unit unit_region points
    if {$unit_region != $region} {
      continue
    }
    set entries {}
    foreach point $points {
      set inst [[lindex $point 2] getInst]
      if {[dict exists $chain_flops $inst]} {
        lappend entries [list $inst {*}[lrange $point 0 1]]
      }
    }
    if {[llength $entries]} {
      lappend pending $entries
    }
  }
  while {[llength $pending]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entries $pending {
      set distance [tcl::mathfunc::min {*}[lmap entry $entries {expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}}]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [walk [lindex $pending $best] $x $y] order x y
    set pending [lreplace $pending $best $best]
    lappend path {*}$order
    lappend unit_of {*}[lrepeat [llength $order] $unit_index]
    incr unit_index
  }
}
if {[llength $path] != [dict size $chain_flops]} {
  error "[dict size $chain_flops] clk_core scan flops, of which [llength $path] are on a clock tap"
}

set chain_count 16
set cuts {}
for {set index 1} {$index < $chain_count} {incr index} {
  set cut [expr {round(double($index) * [llength $path] / $chain_count)}]
  foreach offset {0 -1 1 -2 2} {
    if {[lindex $unit_of [expr {$cut + $offset - 1}]] != [lindex $unit_of [expr {$cut + $offset}]]} {
      incr cut $offset
      break
    }
  }
  lappend cuts $cut
}
lappend cuts [llength $path]
set chains {}
set start 0
foreach cut $cuts {
  lappend chains [list [llength $chains] clk_core [lrange $path $start [expr {$cut - 1}]]]
  set start $cut
}

# clk_out chain by location
# The chain walks down and up the domain in two lanes, so that it starts and
# ends at the north edge beside the scan ports.
set entries [lsort -integer -index 1 $flops(clk_out)]
set size [expr {int(ceil([llength $entries] / 2.0))}]
set order [lsort -integer -decreasing -index 2 [lrange $entries 0 [expr {$size - 1}]]]
lappend order {*}[lsort -integer -index 2 [lrange $entries $size end]]
lappend chains [list 16 clk_out $order]

# port buffers
# A scan port that switches gets its own buffer beside the pin, as every other port has.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm name} {
  global block port_buffer
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  set buffer [odb::dbInst_create $block $port_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitching
# SDFHx1 has only QN, so every stage inverts what it passes on.
set definition [open $out/scan_chains.txt.tmp w]
puts $definition "# chain domain scan_in scan_out length inversions_at_scan_out"
puts $definition "# then one line a flop, scan_in first: position name inversions_before_it"
foreach chain $chains {
  lassign $chain index domain order
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan port of chain $index missing"
  }

  set input_net [$input getNet]
  set buffer [port_buffer $input scan_input_buffer_$index]
  [$buffer findITerm A] connect $input_net
  set source [odb::dbNet_create $block scan_chain_${index}_in]
  [$buffer findITerm Y] connect $source

  puts $definition "chain $index $domain scan_in\[$index\] scan_out\[$index\] [llength $order] [expr {[llength $order] % 2}]"
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    puts $definition "$position [$inst getName] [expr {$position % 2}]"
    set source [[$inst findITerm QN] getNet]
    incr position
  }

  # The RTL ties every scan_out low, so each port leaves the shared tie net for its own.
  # A tie net that synthesis named after the port is renamed, or the netlist
  # would join the port to the tie again.
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL" && [$tie_net getName] eq [$output getName]} {
    $tie_net rename scan_out_tie_$index
  }
  set output_net [odb::dbNet_create $block scan_chain_${index}_out]
  $output connect $output_net
  set buffer [port_buffer $output scan_output_buffer_$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output_net
}
close $definition
file rename -force $out/scan_chains.txt.tmp $out/scan_chains.txt
puts "stitch: [llength $chains] chains of [join [lmap chain $chains {llength [lindex $chain 2]}] {, }] flops, $excluded synchroniser first stages left out"

# Self-loops left from the swap mean a flop was missed.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "flop [$inst getName] is on no chain"
  }
}

# legalise and repair the chain wires
source flow/lib/fanout_tree.tcl
detailed_placement
estimate_parasitics -placement
set buffers_before [buffer_names]
repair_design
estimate_parasitics -placement
size_buffers [new_buffers $buffers_before] $fanout_buffer_cells 60
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement

# The taps are grouped again on the final placement, as the clock tree stage will group them.
set tap_of [dict create]
set unit_index 0
foreach unit [lindex [register_taps] 1] {
  foreach point [lindex $unit 1] {
    dict set tap_of [[lindex $point 2] getInst] $unit_index
  }
  incr unit_index
}
set links 0
set crossings 0
foreach chain [lrange $chains 0 15] {
  set previous ""
  foreach entry [lindex $chain 2] {
    set tap [dict get $tap_of [lindex $entry 0]]
    if {$previous ne ""} {
      incr links
      if {$tap != $previous} {
        incr crossings
      }
    }
    set previous $tap
  }
}
puts "stitch: $crossings of $links clk_core chain links join two clock taps"

report_stage stitch
report_cell_usage

global_connect
save_stage stitch
