source flow/lib/common.tcl

# The stage runs in rounds, one session each. The first reads the extracted routed
# design, makes the edits and keeps them unrouted in eco_edit.odb. When the router
# stops on a pin without access point (DRT-1231), the session exits with code 3 and
# make starts the next round from eco_edit.odb, because the router keeps its own copy
# of the design across calls in a session, half routed after a failure. A round whose
# extraction misses the hold margin exits the same way, and the next round repairs hold
# on eco.odb and its extraction and routes the new cells' nets.
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set last_round 4
set session_start [clock seconds]

proc eco_report {name parasitics} {
  global out
  set report [open $out/eco.$name.txt w]
  puts $report "parasitics $parasitics"
  puts $report [format "ss worst setup slack %.1f ps" [sta::worst_slack -scene ss -max]]
  puts $report [format "ff worst hold slack %.1f ps" [sta::worst_slack -scene ff -min]]
  puts $report "hold endpoints under zero [sta::endpoint_violation_count min]"
  puts $report "slew pins over [sta::max_slew_violation_count]"
  close $report
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc route_again {net} {
  global touched
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    return
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] 1
}

# cells and net pins before an edit
proc record_state {} {
  global before pins_before
  array unset before
  array unset pins_before
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) [cell_state $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Existing cells are locked while the new ones are legalised a site away from their
# neighbours, which leaves the neighbours' pin access as it was.
proc place_new_cells {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Only the nets of new, resized or moved cells, and nets whose pins changed, lose
# their wires. These are the nets that the incremental global route updates.
proc open_changed_nets {} {
  global before pins_before
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        route_again [$iterm getNet]
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
      route_again $net
    }
  }
}

proc save_edits {} {
  global out touched
  save_stage eco_edit
  set channel [open $out/eco.nets.txt w]
  puts $channel [join [dict keys $touched] \n]
  close $channel
}

set touched [dict create]
if {$round == 1} {
  load_stage $::env(FLOW_IN) {ss ff}
  set ::clock_tree_built 1
  read_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
  set block [ord::get_db_block]
  eco_report before "extracted from route.odb"
  file delete $out/eco.rounds.txt $out/eco.routed.txt

  record_state

  # repair on the extracted wire
  # Hold and slew misses left after routing are mended with the route-stage hold margin.
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 5

  # clock pin slew
  # Sign-off limits the slew at register clock pins to 60 ps at the typical corner. The slow
  # corner's slew is at or above it, so a leaf net with a pin over 55 ps there is split: a copy
  # of its driver, fed from the same parent net, goes to the centre of the loads farther from
  # the driver than the median and drives them, which keeps the number of stages.
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_property $pin slew_max_rise] > 55} {
      dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set index 0
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set driver_box [$driver getBBox]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
        lappend loads [list $distance [$box xMin] [$box yMin] $iterm]
      }
    }
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clock_eco_$index]
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block clock_eco_${index}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
      [lindex $load 3] disconnect
      [lindex $load 3] connect $copy_net
    }
    puts "eco: clock net $name split, [llength $far] of [llength $loads] loads to clock_eco_$index"
    incr index
  }

  # hold, after every change to the clock
  repair_timing -hold -hold_margin $hold_margin(route)
  place_new_cells
  open_changed_nets
  global_route -end_incremental
  save_edits
} else {
  set channel [open $out/eco.nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
  }
  close $channel
  set channel [open $out/eco.rounds.txt]
  set rounds [split [string trim [read $channel]] \n]
  close $channel
}
if {$round > 1 && [lindex $rounds end 3] eq "hold"} {
  load_stage $out/eco.odb {ss ff}
  set ::clock_tree_built 1
  read_constraints
  foreach corner {ss ff} {
    read_spef -corner $corner $out/eco.spef
  }
  set block [ord::get_db_block]

  # hold on the extraction of the routed ECO
  remove_fillers
  global_route -start_incremental
  record_state
  set opened [dict size $touched]
  repair_timing -hold -hold_margin $hold_margin(route)
  place_new_cells
  open_changed_nets
  global_route -end_incremental
  if {[dict size $touched] == $opened} {
    error "eco: the hold repair on the extraction of round [expr {$round - 1}] changed no net"
  }
  save_edits
} elseif {$round > 1} {
  load_stage $out/eco_edit.odb {ss ff}
  set ::clock_tree_built 1
  read_constraints
  set block [ord::get_db_block]

  # nets of the pins that the router named in earlier rounds
  # A pin named once gets its own net routed again. An instance named twice gets
  # every signal net on its pins routed again.
  set named [dict create]
  foreach line $rounds {
    foreach pin [lindex $line 2] {
      set slash [string last / $pin]
      dict lappend named [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]
    }
  }
  dict for {inst_name terms} $named {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for a pin that the router named"
    }
    if {[llength $terms] > 1} {
      set terms [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}]
    }
    foreach term $terms {
      set net [[$inst findITerm $term] getNet]
      if {$net ne "NULL"} {
        route_again $net
      }
    }
  }
}
puts "eco: round $round, [dict size $touched] nets to route again"

# detailed route
# The router's stock schedule makes a second incremental pass over the whole die when the
# first leaves a violation, which cost another 227 s for one short in run R025. The stage
# runs the router in single steps instead: one incremental pass, then the router's own
# repair passes (its iterations 3 to 16), which work only on the tiles with violations.
# step_dr takes the worker size and offset in gcells, the maze iterations, the DRC,
# marker and fixed-shape costs, the marker decay, the rip-up mode (3 keeps every routed
# net, 0 rips up around violations) and whether to follow the guides.
proc route_eco {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  foreach {offset drc_cost fixed_cost} {
    0 8 16  -1 8 16  -2 8 16  -3 8 16  -4 8 16  -5 8 16  -6 8 16
    0 16 24  -1 16 24  -2 16 24  -3 16 24  -4 16 24  -5 16 32  -6 16 32
  } {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
  }
  drt::step_end
}

# tee keeps the router's messages, since the error it raises carries only its code.
set_routing_layers -signal [join $layers(signal) -] -clock [join $layers(clock) -]
set route_start [clock seconds]
set failed [catch {tee -variable route_log [list route_eco $out/eco_drc.rpt]} message]
set route_seconds [expr {[clock seconds] - $route_start}]
if {$failed} {
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]
  if {$pins eq {}} {
    error "eco: detailed route failed in round $round: $message"
  }
  if {$round >= $last_round} {
    error "eco: detailed route still stops on pins without access point in round $round of $last_round: $pins"
  }
  set channel [open $out/eco.rounds.txt a]
  puts $channel [list $round [expr {[clock seconds] - $session_start}] $pins]
  close $channel
  puts "eco: round $round stopped after $route_seconds s on $pins"
  exit 3
}

# fill and router violations
set violations [fill_and_count_violations $out/eco_drc.rpt]
if {$violations > 0} {
  error "eco: $violations router violations left after the repair passes"
}
save_stage eco

# timing on the re-extracted routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco.spef
}

set seconds [expr {[clock seconds] - $session_start}]
set added 0
set hold_rounds 0
if {[file exists $out/eco.rounds.txt]} {
  set channel [open $out/eco.rounds.txt]
  foreach line [split [string trim [read $channel]] \n] {
    incr seconds [lindex $line 1]
    incr added [llength [lindex $line 2]]
    if {[lindex $line 3] eq "hold"} {
      incr hold_rounds
    }
  }
  close $channel
}

# hold on the routed extraction
# The first hold repair sees the nets that the edits change without their routed wire.
# A split clock leaf keeps the extracted wire to the loads that it has lost, so its flops
# launch later there than once it is routed again: in run R025 the repair saw +8.8 ps
# on a path from the near half of a split leaf, and the extraction of the routed ECO gave
# +1.5 ps. A hold miss of the margin on this extraction is repaired once more by the next
# round, which reads eco.odb again, since extraction has dropped the router's patches
# from the database in memory.
if {[sta::worst_slack -scene ff -min] < $hold_margin(route) && $hold_rounds == 0} {
  eco_report routed "extracted from eco.odb, before the hold repair on it"
  if {$round >= $last_round} {
    error "eco: no round left for the hold repair on the extraction of round $round"
  }
  set channel [open $out/eco.rounds.txt a]
  puts $channel [list $round [expr {[clock seconds] - $session_start}] {} hold]
  close $channel
  puts "eco: round $round ends under the hold margin, the next round repairs hold on its extraction"
  exit 3
}
eco_report after "extracted from eco.odb"
set report [open $out/eco.drc.txt w]
puts $report "rounds $round"
puts $report "nets routed again [dict size $touched]"
puts $report "pins without access point $added"
puts $report "hold repairs on the extraction $hold_rounds"
puts $report "router violations $violations"
puts $report "last detailed route $route_seconds s"
puts $report "stage $seconds s"
close $report
