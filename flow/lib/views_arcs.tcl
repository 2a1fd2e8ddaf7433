source flow/lib/views_liberty.tcl

set views [lindex $argv 0]
set corners [lrange $argv 1 end]
set load 10.0

proc pin_body {text port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "views: no pin $port in the model"
  }
  set end [string first "    pin(" $text [expr {$start + 1}]]
  return [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
}

# one pin's timing groups in a model: {related_pin timing_type {table {index values}}}
proc model_groups {text port} {
  set body [pin_body $text $port]
  set groups {}
  foreach chunk [lrange [split [string map {"timing() \{" \x01} $body] \x01] 1 end] {
    regexp {related_pin : "([^"]+)"} $chunk -> related
    regexp {timing_type : (\w+)} $chunk -> type
    set tables {}
    foreach {all name content} [regexp -all -inline {(\w+)\([^)]*\) \{([^\}]*)\}} $chunk] {
      set index {}
      regexp {index_1\("([^"]+)"\)} $content -> index
      regexp {values\("([^"]+)"\)} $content -> values
      dict set tables $name [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    lappend groups [list $related $type $tables]
  }
  return $groups
}

# The timing model has one clock-to-output arc, its latest delay, so a timer takes it for the
# earliest too. The hold model's arc is the earliest.
proc model_arc {text port clock check load} {
  set kinds [dict create setup {setup_rising {rise_constraint fall_constraint}} \
    hold {hold_rising {rise_constraint fall_constraint}} \
    max {rising_edge {cell_rise cell_fall}} min {rising_edge {cell_rise cell_fall}}]
  lassign [dict get $kinds $check] type names
  set found {}
  foreach group [model_groups $text $port] {
    lassign $group related group_type tables
    if {$related ne $clock || $group_type ne $type} {
      continue
    }
    foreach name $names {
      if {[dict exists $tables $name]} {
        lappend found [at_load {*}[dict get $tables $name] $load]
      }
    }
  }
  if {![llength $found]} {
    return none
  }
  return [format %.1f [expr {$check eq "min" ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]]
}

set labels {setup setup hold hold max "clock to output, max" min "clock to output, min"}
set rows {}
set header [list arc clock]
foreach corner $corners {
  set file [open $views/decon_$corner.lib]
  set text [read $file]
  close $file
  set file [open $views/decon_hold_$corner.lib]
  set hold_text [read $file]
  close $file
  lappend header "$corner model" "$corner hold model" "$corner netlist" "$corner netlist, 5% ocv"
  set file [open $views/work/arcs_$corner.txt]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line port clock check derated nominal
    set key "$port [dict get $labels $check]"
    if {![dict exists $rows $key]} {
      dict set rows $key [list $port $clock]
    }
    set pin_cap 0.0
    regexp {capacitance : ([0-9.]+);} [pin_body $text $port] -> pin_cap
    set hold --
    if {$check in {hold min}} {
      set hold [model_arc $hold_text $port $clock $check [expr {$load + $pin_cap}]]
    }
    dict lappend rows $key [model_arc $text $port $clock $check [expr {$load + $pin_cap}]] $hold $nominal $derated
  }
  close $file
}

puts "# written by flow/lib/views_arcs.tcl from the Liberty models, hold models and netlist arcs in $views, in ps at $load fF"
set widths {}
foreach column $header {
  lappend widths [string length $column]
}
set lines [list $header]
dict for {key row} $rows {
  lassign [split $key] port
  set line [list "$port [join [lrange [split $key] 1 end]]" {*}[lrange $row 1 end]]
  lappend lines $line
}
foreach line $lines {
  set i 0
  foreach cell $line {
    lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
    incr i
  }
}
foreach line $lines {
  set i 0
  set out {}
  foreach cell $line {
    lappend out [format "%-*s" [lindex $widths $i] $cell]
    incr i
  }
  puts [string trimright [join $out "  "]]
}
