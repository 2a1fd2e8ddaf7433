# clock-to-output tables of a model written by write_timing_model, one entry a values line:
# {values_line index_line pin related_pin table index values}, and each pin's capacitance
proc model_tables {lines} {
  set entries {}
  set capacitances {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  set index_line -1
  set number -1
  foreach line $lines {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+)} $line -> value]} {
      dict set capacitances $pin $value
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
      set index {}
      set index_line -1
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
      set index_line $number
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> text] && $type eq "rising_edge"} {
      lappend entries [list $number $index_line $pin $related $table $index [split [string map {" " ""} $text] ,]]
    }
  }
  return [list $entries $capacitances]
}

# a table's value at one load, linear between its points and beyond its ends
proc at_load {index values load} {
  if {![llength $index]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
