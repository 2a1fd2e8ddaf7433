source $::env(FLOW_TECH)/platform.tcl
source flow/lib/views_slack.tcl

set corner $::env(VIEW_CORNER)
read_delivered

# The model takes the functional SDC without its driving cells, because write_timing_model would
# count the driver's delay into every input arc and the SoC puts its own driver there.
set source [open $::env(VIEW_SDC)]
set model_sdc [file rootname $::env(VIEW_ARCS)].sdc
set target [open $model_sdc w]
puts $target "# written by flow/lib/views_model.tcl from [file tail $::env(VIEW_SDC)] without set_driving_cell"
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc

write_timing_model -library_name decon_$corner -cell_name decon $::env(VIEW_OUT)

# write_timing_model leaves the output nets without their annotated parasitics, so they are read again.
read_spef $::env(VIEW_SPEF)

# port arcs on the netlist, as the model defines them
# Each port gets a zero delay against its clock, so arrivals count from the clock port's edge. A
# check is the data's arrival at the register against the capture clock's, plus the register's own
# setup or hold time.
proc arc {port check} {
  if {$check in {setup hold}} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side] 0]
    set data [$end data_arrival_time]
    set clock [$end target_clk_delay]
    set margin [$end margin]
    set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
  } else {
    set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $check] 0]
    set value [$end data_arrival_time]
  }
  return [format %.1f [sta::time_sta_ui $value]]
}

set arcs {
  s_axis_tdata[0] clk_core input {setup hold}
  s_axis_tready clk_core output {max min}
  m_axis_tready clk_out input {setup hold}
  m_axis_tdata[0] clk_out output {max min}
}
foreach {port clock direction checks} $arcs {
  set_${direction}_delay 0 -clock $clock [get_ports $port]
}

set figures {}
foreach {port clock direction checks} $arcs {
  foreach check $checks {
    dict set figures "$port $check" [arc $port $check]
  }
}
unset_timing_derate
set report [open $::env(VIEW_ARCS) w]
puts $report "# port arc, netlist with 5% ocv, netlist without derates (ps), $corner"
foreach {port clock direction checks} $arcs {
  foreach check $checks {
    puts $report "$port $clock $check [dict get $figures "$port $check"] [arc $port $check]"
  }
}
close $report
