source flow/lib/views_liberty.tcl

set views [lindex $argv 0]
set failures {}

proc model_delays {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set delays {}
  foreach entry [lindex [model_tables $lines] 0] {
    lassign $entry number index_line pin related table index values
    if {$table in {cell_rise cell_fall}} {
      dict set delays "$pin $related $table" [list $index $values]
    }
  }
  return $delays
}

# An earliest model holds every clock-to-output arc of the timing model at its corner, its delays
# rise with the load, and at the 10 fF that the views are characterised with no arc is later than
# the timing model's. Both tables count the model pin's own capacitance into their load.
proc hold_failures {views name model} {
  set load 10.0
  set failures {}
  if {![file exists [file join $views $model]]} {
    return [list "FAIL $name has no timing model $model beside it"]
  }
  set latest [model_delays [file join $views $model]]
  set earliest [model_delays [file join $views $name]]
  if {![dict size $earliest]} {
    return [list "FAIL $name has no clock-to-output arc"]
  }
  dict for {key table} $latest {
    if {![dict exists $earliest $key]} {
      lappend failures "FAIL $name has no arc $key of $model"
    }
  }
  dict for {key table} $earliest {
    if {![dict exists $latest $key]} {
      lappend failures "FAIL $name arc $key is not in $model"
      continue
    }
    lassign $table index values
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
      lappend failures "FAIL $name arc $key has [llength $values] values on [llength $index] load points"
      continue
    }
    if {[lsort -real $values] ne $values} {
      lappend failures "FAIL $name arc $key does not rise with the load"
    }
    set pin_load [expr {$load + [lindex $index 0] - [lindex [lindex [dict get $latest $key] 0] 0]}]
    set value [at_load $index $values $pin_load]
    set bound [at_load {*}[dict get $latest $key] $pin_load]
    if {$value > $bound} {
      lappend failures [format "FAIL %s arc %s is %.1f ps at %.1f fF, later than %.1f ps in %s" \
        $name $key $value $pin_load $bound $model]
    }
  }
  return $failures
}
foreach name [lrange $argv 1 end] {
  set path [file join $views $name]
  if {![file exists $path]} {
    lappend failures "FAIL $name missing"
    continue
  }
  if {[file size $path] == 0} {
    lappend failures "FAIL $name empty"
    continue
  }

  if {[regexp {^decon_hold_(\w+)\.lib$} $name -> corner]} {
    lappend failures {*}[hold_failures $views $name decon_$corner.lib]
  }

  # a delivered SDC reads alone, with every budget resolved
  if {[file extension $name] eq ".sdc"} {
    set file [open $path]
    set number 0
    foreach line [split [read $file] \n] {
      incr number
      if {[regexp {^\s*source\s} $line]} {
        lappend failures "FAIL $name line $number sources a file: $line"
      }
      if {[regexp {at_mean_arrival|mean_clock_arrival|-reference_pin} $line]} {
        lappend failures "FAIL $name line $number has an unresolved budget: $line"
      }
    }
    close $file
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  exit 1
}
puts "PASS [expr {[llength $argv] - 1}] views in $views"
