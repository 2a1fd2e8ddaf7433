source flow/lib/common.tcl
source flow/lib/fanout_tree.tcl

# Shift holds scan_en by case analysis, so it is freed here and launched from
# the tester at the clk_core edge, which gives its loads their arrivals.
read_corners ss
read_db $::env(FANOUT_ODB)
read_constraints
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]
if {[info exists ::env(FANOUT_SPEF)]} {
  read_spef $::env(FANOUT_SPEF)
  sta::find_delays
} else {
  estimate_parasitics -placement
}

set report [open $out/fanout_tree.txt w]
proc note {line} {
  puts $line
  puts $::report $line
}
note "database $::env(FANOUT_ODB)"
note "constraints $::env(FLOW_SDC), scan_en free, ss, [expr {[info exists ::env(FANOUT_SPEF)] ? "parasitics of $::env(FANOUT_SPEF)" : "placement estimate"}]"

set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set root [[$port_buffer findITerm Y] getNet]
lassign [buffered_loads $root] loads buffers load_depths
set depths [dict create]
foreach iterm $loads depth $load_depths {
  dict set depths [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $depth
}
note "loads [llength $loads], buffers [llength $buffers] below the port buffer [$port_buffer getName]"

set start [get_property [get_pins [$port_buffer getName]/A] arrival_max_rise]
set latest ""
set earliest ""
set worst_slew ""
set missing 0
dict for {name depth} $depths {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    incr missing
    continue
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival eq "-INF" || $arrival < $start} {
    incr missing
    continue
  }
  set delay [expr {$arrival - $start}]
  set slew [get_property $pin slew_max]
  if {$latest eq "" || $delay > [lindex $latest 0]} {
    set latest [list $delay $name $depth]
  }
  if {$earliest eq "" || $delay < [lindex $earliest 0]} {
    set earliest [list $delay $name $depth]
  }
  if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $name $depth]
  }
}
set histogram [dict create]
foreach depth [dict values $depths] {
  dict incr histogram $depth
}
note "loads by buffer levels: [lsort -integer -stride 2 -index 0 $histogram]"
note [format "insertion delay from the port buffer's input: latest %.1f ps (%s, %d levels), earliest %.1f ps (%s, %d levels)" {*}$latest {*}$earliest]
note [format "worst slew at a load: %.1f ps (%s, %d levels)" {*}$worst_slew]
close $report
if {$missing} {
  error "$missing loads of scan_en have no arrival"
}
