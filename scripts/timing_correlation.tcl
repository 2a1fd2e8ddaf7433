source flow/lib/common.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

set stage $::env(CORR_STAGE)
set database $::env(CORR_ODB)
set table $::env(CORR_TABLE)
set inputs [list $database]
if {$stage eq "route"} {
  lappend inputs $::env(CORR_SPEF)
} elseif {$stage ni {place stitch cts grt}} {
  error "stage $stage is none of place, stitch, cts, grt, route"
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# setup at the slow corner, or hold at the fast one, with ideal clocks before the tree
set check_type [expr {[info exists ::env(CORR_CHECK)] ? $::env(CORR_CHECK) : "setup"}]
if {$check_type ni {setup hold}} {
  error "check $check_type is neither setup nor hold"
}
set scene [expr {$check_type eq "setup" ? "ss" : "ff"}]
set path_delay [expr {$check_type eq "setup" ? "max" : "min"}]
load_stage $database [list $scene]
if {$stage ni {place stitch}} {
  set ::clock_tree_built 1
  read_constraints
}

# parasitics as each stage saw them
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
  }
  grt {
    if {![grt::have_routes]} {
      error "no global route in $database"
    }
  }
}

# The bad case scales the estimated wire RC of signals and clocks alike, so the
# stage no longer matches the one it is compared with.
if {[info exists ::env(CORR_WIRE_SCALE)]} {
  if {$stage eq "route"} {
    error "a wire scale applies to estimated parasitics only"
  }
  set scale $::env(CORR_WIRE_SCALE)
  set wire_scene [lindex [sta::scenes] 0]
  set meter [sta::distance_ui_sta 1.0]
  set_wire_rc -signal \
    -resistance [sta::resistance_sta_ui [expr {$scale * [est::wire_signal_resistance $wire_scene] * $meter}]] \
    -capacitance [sta::capacitance_sta_ui [expr {$scale * [est::wire_signal_capacitance $wire_scene] * $meter}]]
  set_wire_rc -clock \
    -resistance [sta::resistance_sta_ui [expr {$scale * [est::wire_clk_resistance $wire_scene] * $meter}]] \
    -capacitance [sta::capacitance_sta_ui [expr {$scale * [est::wire_clk_capacitance $wire_scene] * $meter}]]
}

switch $stage {
  place - stitch - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_global_route_parasitics
  }
  route {
    read_spef $::env(CORR_SPEF)
  }
}

# every loaded net of the routed design from the SPEF
# Drivers with no load (tree load cells, unused macro outputs) have no net to extract, so they are left out.
# A partly annotated driver is followed by its unannotated loads, indented further.
if {$stage eq "route"} {
  report_parasitic_annotation -report_unannotated > $table.annotation
  set channel [open $table.annotation]
  set section ""
  set missing {}
  set partial {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "missing" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "annotation report: pin $name not found"
      }
      set net [$pin net]
      if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend $section $name
      }
    } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
      error "annotation report: line not parsed: $line"
    }
  }
  close $channel
  puts "route: [llength $partial] loaded nets partly annotated: [join [lrange $partial 0 9]]"
  if {[llength $missing]} {
    error "[llength $missing] loaded nets not in $::env(CORR_SPEF): [join [lrange $missing 0 9]]"
  }
}

# worst path of every constrained endpoint in each path group
# An endpoint can have paths in more than one group (a register and a reset port, say), and
# the comparison of path delays needs the same kind of path at both stages.
set path_ends [find_timing_paths -path_delay $path_delay -scenes $scene -sort_by_slack \
  -group_path_count [sta::endpoint_count] -endpoint_path_count 1]
set rows {}
set endpoints [dict create]
foreach path_end $path_ends {
  set endpoint [get_full_name [$path_end pin]]
  dict set endpoints $endpoint 1
  if {[$path_end is_path_delay]} {
    set check max_delay
  } else {
    set check [string map {" " _} [$path_end check_role]]
  }
  set capture_clock [$path_end target_clk]
  set capture_clock [expr {$capture_clock eq "NULL" ? "none" : [get_name $capture_clock]}]
  lappend rows [list $endpoint $check $capture_clock [sta::time_sta_ui [$path_end slack]] \
    [sta::time_sta_ui [$path_end data_arrival_time]] [get_full_name [get_property $path_end startpoint]]]
}

# launch clock at the startpoint's clock pin
# A pin query can update timing under the path list, so it comes once the list is read.
set channel [open $table.tmp w]
puts $channel "endpoint\tcheck\tclock\tslack_ps\tarrival_ps\tstartpoint\tlaunch_clock_ps"
set launch_clocks [dict create]
foreach row $rows {
  set startpoint [lindex $row end]
  if {![dict exists $launch_clocks $startpoint]} {
    set launch_clock 0.0
    if {[regsub {/[^/]+$} $startpoint /CLK clock_name]} {
      set clock_pin [sta::find_pin $clock_name]
      if {$clock_pin ne "NULL"} {
        set launch_clock [get_property $clock_pin arrival_${path_delay}_rise]
      }
    }
    dict set launch_clocks $startpoint $launch_clock
  }
  puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%.2f" {*}$row [dict get $launch_clocks $startpoint]]
}
close $channel
file rename -force $table.tmp $table
puts "$stage: [dict size $endpoints] $check_type endpoints, [llength $path_ends] paths, worst slack [format %.1f [sta::worst_slack -scene $scene -$path_delay]] ps"
