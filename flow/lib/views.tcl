source flow/lib/common.tcl

# Make runs the views side by side with the checks and sets each session's share of the threads.
set_thread_count $::env(VIEW_THREADS)

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set work [file dirname $::env(VIEW_SLACK)]
file mkdir $work

# one corner, the mode's own constraints and the extracted wire
read_corners [list $corner]
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc constraints/decon_$mode.sdc
read_spef $::env(FLOW_SPEF)

source flow/lib/views_slack.tcl
write_port_slack $::env(VIEW_SLACK)

# The mode SDC counts port budgets from a register's clock pin chosen at run time (-reference_pin).
# The written SDC gives them as figures against the clock port instead, which the reference pin's
# own arrival at this corner resolves: inputs add it and outputs take it off, early for -min and late
# for -max, as OpenSTA reads a reference pin.
write_sdc -no_timestamp $work/${mode}_$corner.raw.sdc
set raw [open $work/${mode}_$corner.raw.sdc]
set lines [split [read $raw] \n]
close $raw

set references {}
set resolved {}
set outputs {}
foreach line $lines {
  if {![string match *-reference_pin* $line]} {
    lappend resolved $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command value options reference ports]} {
    error "views: unparsed port delay: $line"
  }
  if {[regexp -- {-max} $options]} {
    set side max
  } elseif {[regexp -- {-min} $options]} {
    set side min
  } else {
    error "views: port delay without -min or -max: $line"
  }
  regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock_name
  set vertex [lindex [[lindex [get_pins $reference] 0] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "views: no clock arrival at $reference"
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  dict set references $reference clock $clock_name
  dict set references $reference $side $arrival
  if {$command eq "set_output_delay" && $side eq "max"} {
    dict lappend outputs $reference $ports
  }
  set offset [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
  lappend resolved [format "%s %.4f %s %s" $command [expr {$value + $offset}] $options $ports]
}

# OpenSTA leaves a reference pin's arrival out of a path that set_max_delay -ignore_clock_latency
# bounds, so such a path into an output (the reset bypass in shift) met the bound less the budget
# alone. Each of those bounds gets a copy towards the outputs, shortened by the arrival that the
# resolved budget now carries, to keep the mode SDC's figure.
set commands [split [string map [list "\\\n" " "] [join $resolved \n]] \n]
foreach command $commands {
  if {![regexp {^set_max_delay -ignore_clock_latency\s+-from (.*) (\S+)$} $command -> from value]
      || [regexp -- {-to |-through } $from]} {
    continue
  }
  dict for {reference ports} $outputs {
    set arrival [dict get $references $reference max]
    lappend resolved "set_max_delay -ignore_clock_latency -from $from -to \[list [join [lsort -unique $ports]]\] [format %.4f [expr {$value - $arrival}]]"
  }
}

set out [open $::env(VIEW_OUT) w]
puts $out "# written by flow/lib/views.tcl from [file tail $::env(FLOW_IN)] and constraints/decon_$mode.sdc, $mode mode at $corner"
dict for {reference sides} $references {
  puts $out [format "# port budgets on %s taken against its latency at %s, %.1f ps late and %.1f ps early at %s" \
    [dict get $sides clock] $reference [dict get $sides max] [dict get $sides min] $corner]
}
puts $out [join $resolved \n]
close $out
