# Static drop of both rails on a placed database, for sizing a grade's grid
# before routing. Cells draw the powers of a sign-off power report (matched by
# instance name) or share a total by cell area, macros draw the specification's
# IR figures, and each rail is fed at the bump points of its own straps.
#   GRID_ODB       placed database
#   GRID_POWER     instances.tsv of a sign-off power run, or
#   GRID_LOGIC_MW  total power of the standard cells, shared by area
#   GRID_SETTINGS  optional settings file; the grid is then built again with its straps
#   GRID_OUT       report

source flow/lib/common.tcl
source scripts/bump_points.tcl

# No Liberty is read: with a corner loaded the solver's drops came out about 25 times larger.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech_db [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# the grid's own straps are taken up first, since pdngen otherwise builds
# around them
if {[info exists ::env(GRID_SETTINGS)]} {
  source $::env(GRID_SETTINGS)
  pdngen -ripup
  pdngen -reset
  source flow/decon/grid.tcl
  pdngen
}

# sheet and cut resistance from the platform's wire figures (kohm/um at the
# layer's minimum width); M8 and M9 have none, so they take M7's sheet
array set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02}
array set per_cut {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
foreach layer [array names per_um] {
  set width [expr {double([[$tech_db findLayer $layer] getWidth]) / $dbu}]
  set sheet($layer) [expr {1000.0 * $per_um($layer) * $width}]
  [$tech_db findLayer $layer] setResistance $sheet($layer)
}
foreach layer {M8 M9} {
  [$tech_db findLayer $layer] setResistance $sheet(M7)
}
foreach via [array names per_cut] {
  [$tech_db findLayer $via] setResistance [expr {1000.0 * $per_cut($via)}]
}

# macro powers of the specification (mW)
array set macro_mw {fakeram7_256x32 1.2 fakeram_256x128 2.5 fakeram_256x64 1.8 fakeram7_64x28 0.6}

# cell powers
set watts [dict create]
if {[info exists ::env(GRID_POWER)]} {
  set channel [open $::env(GRID_POWER)]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
  }
  close $channel
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set logic_mw [expr {[info exists ::env(GRID_LOGIC_MW)] ? $::env(GRID_LOGIC_MW) : 0.0}]
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set power [expr {1e-3 * $macro_mw([$master getName])}]
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[info exists ::env(GRID_POWER)]} {
    if {![dict exists $watts [string map {\\ {}} $name]]} {
      continue
    }
    set power [dict get $watts [string map {\\ {}} $name]]
    incr matched
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set power [expr {1e-3 * $logic_mw * $area / $cell_area}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}

# Each rail is fed at its bump points alone. Its pins, which are M9 straps,
# become plain wires, and one pin of small boxes at the points takes their place.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $::env(GRID_OUT) w]
puts $report [format "power %.1f mW, %d cells matched to the power report" [expr {1e3 * $total}] $matched]
foreach net_name {VDD VSS} {
  lassign [bump_points $block $net_name] bumps points
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {round(0.8 * $dbu)}]
  foreach point $points {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech_db findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
  set voltage_file $out/grid_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  set worst 0.0
  set where ""
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? 0.7 - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] at ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $channel
  puts $report [format "%s %d bumps, %d points, worst drop %.1f mV (%.2f%%) at %s" $net_name $bumps [llength $points] \
    [expr {1e3 * $worst}] [expr {100.0 * $worst / 0.7}] $where]
}
close $report
