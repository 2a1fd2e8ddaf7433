source flow/lib/common.tcl

load_stage $::env(FLOW_IN) {ss ff}
set ::clock_tree_built 1
read_constraints
if {![grt::have_routes]} {
  error "no global route in $::env(FLOW_IN)"
}

# detailed route
set_routing_layers -signal [join $layers(signal) -] -clock [join $layers(clock) -]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Taps stay.
# Each filler also goes in as its SLVT twin, since the placer fills a gap beside an SLVT cell only with
# a filler of the same implant (DPL-0050).
set fill_cells $route(fill_cells)
foreach cell $route(fill_cells) {
  lappend fill_cells [regsub {_L$} $cell _SL]
}
filler_placement $fill_cells
check_placement
global_connect

# The router's patches are lost in extraction, so the database and DEF are written first.
save_stage route
write_def $out/route.def

# counts
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set channel [open $out/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set report [open $out/route.drc.txt w]
puts $report "router violations $violations"
close $report
