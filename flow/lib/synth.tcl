yosys -import

source flow/decon/setup.tcl
source $::env(FLOW_TECH)/platform.tcl
set out $::env(FLOW_OUT)
file mkdir $out

# cells and black boxes
# Macros and the instantiated clock gate come from their Liberty views.
foreach lib [concat $tech(libs,ss) $tech(macro_libs)] {
  read_liberty -lib $lib
}

# read
# The kit macros stay black boxes even where a simulation model of the same name is among the sources.
# The grade's defines come from its design description, as the bench and sign-off take them.
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design(top)]
foreach define [expr {[info exists ::env(FLOW_DEFINES)] ? $::env(FLOW_DEFINES) : {}}] {
  lappend slang_args -D $define
}
foreach directory [expr {[info exists ::env(FLOW_INC)] ? $::env(FLOW_INC) : {}}] {
  lappend slang_args -I $directory
}
foreach macro $design(macros) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $design(top)

# memories
# Register arrays become flops before the generic passes, since memory_share
# widens them and opt_mem narrows them, which renumbers the bits so that flop
# names no longer match the RTL's array indices.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# generic synthesis
# Booth multipliers, carry-save trees and a Kogge-Stone carry replace the stock
# ripple and adder-cell mapping, which missed the period at this size. Resource
# sharing is off: the datapath is pipelined by hand, a shared multiplier only
# adds a select to its path, and the pass ran for over half an hour here.
synth -top $design(top) -flatten -booth -noshare -extra-map +/choices/kogge-stone.v -run :fine
arith_tree
synth -top $design(top) -flatten -booth -noshare -extra-map +/choices/kogge-stone.v -noabc -run fine:check
chformal -remove
delete t:\$print

# register names
# Each flop is named after the register bit it holds, which keeps equivalence
# matching and scan reports readable.
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# flops
set dont_use_args {}
foreach pattern $tech(dont_use) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $tech(seq_lib,ss) {*}$dont_use_args
opt
setundef -zero

# logic
set libs {}
foreach lib $tech(libs,ss) {
  foreach vt $synth(abc_vt) {
    if {[string match *_${vt}VT_* $lib]} {
      lappend libs -liberty $lib
    }
  }
}
set target [expr {$clock(clk_core) - $synth(uncertainty) - $synth(flop_budget) - $synth(derate_budget) - $margin(synth)}]
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D $target -constr $out/abc.constr {*}$libs {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c;stime -p"

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports
tee -q -o $out/synth_check.txt check
set stat_libs {}
foreach lib [concat $tech(libs,ss) $tech(macro_libs)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$stat_libs

set by_vt [dict create L 0 SL 0 macro 0]
set by_type [dict create]
set flops 0
set total 0
set channel [open $out/synth_stat.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    if {[regexp {^(\w+)_ASAP7_75t_(SL|L)$} $cell -> type vt]} {
      dict incr by_vt $vt $count
      dict set by_type $type $vt $count
      incr total $count
      if {[regexp {^(DFF|SDF)} $cell]} {
        incr flops $count
      }
    } elseif {$cell in $design(macros)} {
      dict incr by_vt macro $count
    }
  }
}
close $channel
set report [open $out/synth_cells.txt w]
puts $report "grade $design(grade)"
puts $report "abc target $target ps"
puts $report "cells $total"
puts $report "flops $flops"
puts $report "lvt [dict get $by_vt L]"
puts $report "slvt [dict get $by_vt SL]"
puts $report "slvt share [format %.1f [expr {$total ? 100.0 * [dict get $by_vt SL] / $total : 0}]]%"
puts $report "macros [dict get $by_vt macro]"
puts $report ""
puts $report [format "%-14s %8s %8s" type lvt slvt]
foreach type [lsort [dict keys $by_type]] {
  set counts [dict get $by_type $type]
  puts $report [format "%-14s %8d %8d" $type \
    [expr {[dict exists $counts L] ? [dict get $counts L] : 0}] [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
