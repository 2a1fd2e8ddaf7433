# pins by interface and edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]

# clk_core enters at the southwest corner from the clock generator beside it, on an M5 track.
set clock_x [expr {0.012 + 0.048 * ceil(($core_west + 1.0) / 0.048)}]
place_pin -pin_name clk_core -layer $layers(pin_vertical) -location [list $clock_x 0] -pin_size {0.024 0.24} -force_to_die_boundary

set_io_pin_constraint -pin_names {rst_core_n s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready status_error} \
  -region bottom:[expr {$core_west + 4.0}]-[expr {$die_width / 2}]
set_io_pin_constraint -pin_names {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready clk_out rst_out_n} \
  -region right:$core_south-[expr {$die_height * 0.67}]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} -region top:*

# Scan pins stay off the spans over north-edge macros, whose M5 grid would block their wires.
set exclusions {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] >= [$core yMax] - round(0.1 * $dbu)} {
    set halo [$inst getHalo]
    lappend exclusions -exclude top:[expr {double([$box xMin] - [$halo xMin]) / $dbu}]-[expr {double([$box xMax] + [$halo xMax]) / $dbu}]
  }
}
place_pins -hor_layers $layers(pin_horizontal) -ver_layers $layers(pin_vertical) -corner_avoidance 2.0 {*}$exclusions
