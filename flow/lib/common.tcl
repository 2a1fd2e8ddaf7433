source flow/decon/setup.tcl
source $::env(FLOW_TECH)/platform.tcl
set out $::env(FLOW_OUT)
set_thread_count 8

# The kit's SIMPLE libraries carry timing groups on output pins, which STA skips with this warning.
suppress_message STA 1212

# Liberty by corner; the macros' typical views serve every corner.
proc read_corners {corners} {
  global tech
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global tech
  read_sdc $::env(FLOW_SDC)
  source $tech(rc,$::design(grade))
  set_dont_use $tech(dont_use)
}

proc load_stage {database corners} {
  read_corners $corners
  read_db $database
  read_constraints
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}

# setup at the slow corner, with the SDC's derates and uncertainty
proc report_stage {name} {
  global out margin
  set worst [sta::worst_slack -scene ss -max]
  set total [sta::total_negative_slack -scene ss -max]
  set report [open $out/$name.timing.txt w]
  puts $report [format "ss worst setup slack %.1f ps" $worst]
  puts $report [format "ss total negative setup slack %.1f ps" $total]
  puts $report "setup endpoints under zero [sta::endpoint_violation_count max]"
  puts $report "stage margin $margin($name) ps"
  if {"ff" in $::loaded_corners} {
    puts $report [format "ff worst hold slack %.1f ps" [sta::worst_slack -scene ff -min]]
    puts $report "hold endpoints under zero [sta::endpoint_violation_count min]"
  }
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $report "cells $cells"
  puts $report [format "cell area %.1f um2" $area]
  close $report
  report_checks -scenes ss -path_delay max -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded
}

# cells by threshold voltage, from the master name's suffix
proc report_vt {name} {
  global out
  set count [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
      dict incr count $vt
    }
  }
  set total [expr {[dict get $count L] + [dict get $count SL]}]
  set report [open $out/$name.vt.txt w]
  puts $report "cells $total"
  puts $report "lvt [dict get $count L]"
  puts $report "slvt [dict get $count SL]"
  puts $report [format "slvt share %.1f%%" [expr {$total ? 100.0 * [dict get $count SL] / $total : 0}]]
  close $report
}

# clock latency and skew at each loaded corner
proc report_clock_tree {name} {
  global out
  set report $out/$name.clock.txt
  file delete $report
  foreach scene {ss tt ff} {
    if {$scene in $::loaded_corners} {
      report_clock_latency -clocks {clk_core clk_out} -scenes $scene -include_internal_latency >> $report
    }
  }
}

# fill after detailed routing, and the router's violation count
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Taps stay.
# Each filler also goes in as its SLVT twin, since the placer fills a gap beside an SLVT cell only with
# a filler of the same implant (DPL-0050).
proc fill_and_count_violations {drc_report} {
  global route
  set fill_cells $route(fill_cells)
  foreach cell $route(fill_cells) {
    lappend fill_cells [regsub {_L$} $cell _SL]
  }
  filler_placement $fill_cells
  check_placement
  global_connect

  if {![file exists $drc_report]} {
    error "no router report $drc_report"
  }
  set violations 0
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
  if {$violations != [detailed_route_num_drvs]} {
    error "$drc_report lists $violations violations where the router counted [detailed_route_num_drvs]"
  }
  return $violations
}

# setup repair that keeps placement's crossing buffers
# The repair removes buffers whose use the placement estimate does not show, and
# it cannot see the macro that a crossing buffer drives across. The buffers are
# don't-touch only for this repair, because the hold repair stops on a net whose
# loads are all don't-touch (RSZ-3009) and global_connect passes over them.
proc repair_setup {args} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_crossing* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  repair_timing -setup {*}$args
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}

# non-default rule figures of the RC fit
proc set_ndr_rc {args} {
  array set option $args
  set ::ndr_rc($option(-rule),$option(-layer)) [list $option(-resistance) $option(-capacitance)]
}

# The global-route estimate gives a net with a non-default rule the default
# spacing's capacitance, so each such net's reduced model is scaled by the rule's
# own fit over the layers of its route and set on its driver.
proc estimate_global_route_parasitics {} {
  global tech
  estimate_parasitics -global_routing
  if {![array exists ::ndr_rc]} {
    return
  }

  set layer_rc [dict create]
  set channel [open $tech(rc,$::design(grade))]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      dict set layer_rc $layer [list $resistance $capacitance]
    }
  }
  close $channel

  sta::find_delays
  set scaled 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set sums {0.0 0.0 0.0 0.0}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      set layer [[$guide getLayer] getName]
      if {![dict exists $layer_rc $layer]} {
        error "no RC for layer $layer of net [$net getName]"
      }
      set default [dict get $layer_rc $layer]
      set key "[$rule getName],$layer"
      set fitted [expr {[info exists ::ndr_rc($key)] ? $::ndr_rc($key) : $default}]
      set sums [lmap sum $sums figure [concat $default $fitted] {
        expr {$sum + $length * $figure}
      }]
    }
    lassign $sums resistance capacitance rule_resistance rule_capacitance
    if {$capacitance == 0.0} {
      continue
    }
    set resistance_scale [expr {$rule_resistance / $resistance}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wire_change [expr {($rule_capacitance - $capacitance) / $dbu * 1e-15}]

    set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    foreach min_max {max min} {
      foreach edge {rise fall} {
        lassign [sta::find_pi_elmore $driver $edge $min_max] near resistance_pi far
        if {$near eq ""} {
          error "no reduced parasitics on [get_full_name $driver]"
        }
        set elmores {}
        foreach load $loads {
          set elmore [sta::find_elmore $driver $load $edge $min_max]
          if {$elmore eq ""} {
            error "no Elmore delay from [get_full_name $driver] to [get_full_name $load]"
          }
          lappend elmores $elmore
        }

        # setting the model clears its loads' Elmore delays
        set capacitance_scale [expr {($near + $far + $wire_change) / ($near + $far)}]
        sta::set_pi_model_cmd $driver $edge $min_max [expr {$near * $capacitance_scale}] \
          [expr {$resistance_pi * $resistance_scale}] [expr {$far * $capacitance_scale}]
        foreach load $loads elmore $elmores {
          sta::set_elmore_cmd $driver $load $edge $min_max [expr {$elmore * $resistance_scale * $capacitance_scale}]
        }
      }
    }
    incr scaled
  }
  puts "global route: $scaled nets of a non-default rule take its fitted RC"
}
