source $::env(FLOW_TECH)/platform.tcl
source flow/lib/views_slack.tcl
source flow/lib/views_liberty.tcl

set corner $::env(VIEW_CORNER)
read_delivered
read_sdc $::env(VIEW_SDC)

# As in write_timing_model, an arc runs from the clock port's edge through a register to the
# output, without derates, so the input budgets and the derates are removed.
unset_timing_derate
foreach clock [all_clocks] {
  unset_input_delay -clock [get_name $clock] [all_inputs]
}

# the clock-to-output tables of the timing model at this corner
set source [open $::env(VIEW_MODEL)]
set lines [split [read $source] \n]
close $source
lassign [model_tables $lines] entries capacitances
if {![llength $entries]} {
  error "views: no clock-to-output arc in $::env(VIEW_MODEL)"
}
set arcs {}
foreach entry $entries {
  lassign $entry number index_line port clock table index values
  if {$index_line < 0} {
    error "views: $port $table has no load axis"
  }
  if {![dict exists $arcs $port]} {
    dict set arcs $port [dict create clock $clock index $index]
  } elseif {[dict get $arcs $port clock] ne $clock || [dict get $arcs $port index] ne $index} {
    error "views: $port has clock-to-output tables on more than one clock or load axis"
  }
}

# earliest arrival and slew at an output, rising and falling, over every register path to it
proc earliest {port} {
  sta::worst_slack -min
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set figures {}
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
    if {$path eq "NULL"} {
      error "views: no $edge arrival at $port"
    }
    dict set figures cell_$edge [sta::time_sta_ui [$path arrival]]
    dict set figures ${edge}_transition [get_property [get_ports $port] slew_min_$edge]
  }
  return $figures
}

# the same arcs at the SDC's own output load, to compare with the written tables
set report [open $::env(VIEW_ARCS) w]
puts $report "# earliest clock to output on the netlist at the SDC's load, rise and fall (ps), $corner"
dict for {port arc} $arcs {
  set figures [earliest $port]
  puts $report [format "%s %s %.2f %.2f" $port [dict get $arc clock] [dict get $figures cell_rise] [dict get $figures cell_fall]]
}
close $report

# The model's load points are taken as the SoC's own load on the port. A timer adds the model
# pin's capacitance to that load, so the earliest model's axis is shifted up by it. set_load drops
# the annotated parasitics of the port's net, so the SPEF is read again at every point.
set points [llength [dict get [lindex [dict values $arcs] 0] index]]
set tables {}
for {set point 0} {$point < $points} {incr point} {
  dict for {port arc} $arcs {
    set index [dict get $arc index]
    if {[llength $index] != $points} {
      error "views: $port has [llength $index] load points, not $points"
    }
    set_load -pin_load [lindex $index $point] [get_ports $port]
  }
  read_spef $::env(VIEW_SPEF)
  dict for {port arc} $arcs {
    dict for {table value} [earliest $port] {
      dict lappend tables "$port $table" [format %.5f $value]
    }
  }
}

# the timing model with its clock-to-output tables replaced
foreach entry $entries {
  lassign $entry number index_line port clock table index values
  if {![dict exists $tables "$port $table"]} {
    error "views: no earliest figures for $port $table"
  }
  set shifted [lmap load $index {format %.5f [expr {$load + [dict get $capacitances $port]}]}]
  lset lines $index_line [regsub {index_1\("[^"]*"\)} [lindex $lines $index_line] "index_1(\"[join $shifted ,]\")"]
  lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] \
    "values(\"[join [dict get $tables "$port $table"] ,]\")"]
}
set heads 0
foreach number [lsearch -all -regexp $lines {^library \(|^  comment\s+:}] {
  set line [lindex $lines $number]
  if {[string match library* $line]} {
    set line "library (decon_hold_$corner) \{"
  } else {
    set line "  comment                        : \"earliest clock to output, written by flow/lib/views_hold.tcl from [file tail $::env(VIEW_MODEL)]\";"
  }
  lset lines $number $line
  incr heads
}
if {$heads != 2} {
  error "views: library or comment line not found in $::env(VIEW_MODEL)"
}

set target [open $::env(VIEW_OUT) w]
puts -nonewline $target [join $lines \n]
close $target
