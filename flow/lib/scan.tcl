source flow/lib/common.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flop swap
# scan_replace fails on ASAP7, so each DFFHQNx* is replaced in place by the SDFHx*
# of the same drive. Both store the inverse of D and drive QN, so the function is
# unchanged, and a chain through QN and SI inverts at every stage. SE joins
# scan_en. Until the chains are stitched by location after global placement,
# from the flop list written here, each SI takes its own flop's QN, so that no
# endpoint is left unconstrained and no wire pulls on the placement.
set scan_enable [$block findNet $design(scan_enable)]
if {$scan_enable eq "NULL"} {
  error "no net $design(scan_enable)"
}
set flops [open $out/scan_flops.txt.tmp w]
set count [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master_name -> drive]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "flop $name has no clock port behind it"
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  set role [expr {[string match *_meta* $name] ? "sync_first" : "data"}]
  puts $flops "$name $domain $role"
  dict incr count $domain
}
close $flops
file rename -force $out/scan_flops.txt.tmp $out/scan_flops.txt

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
global_connect
dict for {domain flops_in_domain} $count {
  puts "scan: $flops_in_domain flops on $domain"
}

save_stage scan
