source flow/lib/common.tcl

read_db $::env(FLOW_IN)

source flow/decon/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.txt
}

save_stage pdn
