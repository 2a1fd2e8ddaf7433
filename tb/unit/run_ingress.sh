#!/bin/sh
# Unit test of decon_ingress with decon_tables. With no argument it runs three
# seeds and passes when every run prints PASS. With "bad" it builds each broken
# variant of the testbench and passes only when every one of them fails. With
# "synth" it synthesizes both modules for ASAP7 (SS, LVT) and times them at
# 943 ps.
set -eu
cd "$(dirname "$0")/../.."

build=build/unit_ingress
sources="tb/models/ICGx1_ASAP7_75t_L.v rtl/decon_clock_gate.sv rtl/decon_ingress.sv rtl/decon_tables.sv tb/unit/ingress_tb.sv"
mkdir -p "$build"
python3 tb/unit/ingress_spectrum.py "$build/spectrum.hex"

compile() {
  variant=$1
  shift
  verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module ingress_tb -Mdir "$build/obj_$variant" "$@" $sources > "$build/build_$variant.log" 2>&1 \
    || { echo "build of $variant failed, see $build/build_$variant.log"; exit 1; }
}

simulate() {
  variant=$1
  seed=$2
  log="$build/ingress_${variant}_$seed.log"
  "$build/obj_$variant/Vingress_tb" +spectrum="$build/spectrum.hex" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 > "$log" 2>&1 || true
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  echo "${verdict:-no verdict}"
  [ "$verdict" = PASS ] && ! grep -q '^ERROR' "$log"
}

synthesize() {
  lib=$build/lib
  mkdir -p "$lib"
  for group in SIMPLE INVBUF AO OA SEQ; do
    source_lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | head -n 1)
    case "$source_lib" in
      *.gz) gunzip -c "$source_lib" > "$lib/$group.lib" ;;
      *) cp "$source_lib" "$lib/$group.lib" ;;
    esac
  done
  cat > "$build/abc.script" <<EOF
&get -n
&st
&dch
&nf
&st
&syn2
&if -g -K 6
&synch2
&nf
&st
&syn2
&if -g -K 6
&synch2
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c
EOF
  cat > "$build/abc.constr" <<EOF
set_driving_cell BUFx4_ASAP7_75t_L
set_load 3.0
EOF
  # both modules together, for the zone lookup that passes through both
  cat > "$build/ingress_tables.sv" <<EOF
module ingress_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         status_error,
  input  logic         tile_allowed,
  input  logic         window_idle,
  input  logic         filter_idle,
  output logic         pixel_valid,
  output logic [11:0]  pixel_data,
  input  logic         pixel_take,
  output logic         tile_start,
  output logic [6:0]   tile_tx,
  output logic [15:0]  tile_ty,
  output logic [3:0]   tile_zone,
  output logic         tile_bypass,
  output logic         otf_write_valid,
  input  logic         otf_write_ready,
  output logic [3:0]   otf_write_zone,
  output logic [7:0]   otf_write_bin,
  output logic [15:0]  otf_write_re,
  output logic [15:0]  otf_write_im,
  input  logic [3:0]   gamma_index,
  output logic [15:0]  gamma,
  output logic [255:0] window_coefficients,
  output logic [511:0] window_spectrum
);
  logic        table_write_valid;
  logic [2:0]  table_write_type;
  logic [63:0] table_write_data;
  logic        table_write_commit;
  logic        tables_busy;
  logic [6:0]  zone_tx;
  logic [3:0]  zone_entry;
  decon_ingress u_ingress (.*);
  decon_tables u_tables (.*);
endmodule
EOF
  status=0
  for top in decon_ingress decon_tables ingress_tables; do
    cat > "$build/$top.ys" <<EOF
read_liberty -lib $lib/SEQ.lib
read_slang rtl/decon_clock_gate.sv rtl/decon_ingress.sv rtl/decon_tables.sv $build/ingress_tables.sv --top $top
hierarchy -check -top $top
synth -flatten -top $top
dfflibmap -liberty $lib/SEQ.lib -dont_use DFFHQx4* -dont_use *ASRH* -dont_use SDF* -dont_use ICG* -dont_use DFFL*
opt
abc -D 750 -script $build/abc.script -constr $build/abc.constr -liberty $lib/SIMPLE.lib -liberty $lib/INVBUF.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat -liberty $lib/SIMPLE.lib -liberty $lib/INVBUF.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/SEQ.lib
write_verilog -noattr $build/$top.v
EOF
    TMPDIR=/tmp yosys -q -l "$build/$top.yosys.log" "$build/$top.ys" > /dev/null \
      || { echo "$top: yosys failed, see $build/$top.yosys.log"; status=1; continue; }
    cat > "$build/$top.sta" <<EOF
foreach group {SIMPLE INVBUF AO OA SEQ} { read_liberty $lib/\$group.lib }
read_verilog $build/$top.v
link_design $top
create_clock -name clk_core -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]
set stream_inputs [get_ports -quiet {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set other_inputs [delete_from_list [all_inputs] [concat [get_ports clk] \$stream_inputs]]
if {[llength \$stream_inputs]} { set_input_delay 425 -clock clk_core \$stream_inputs }
set_input_delay 0 -clock clk_core \$other_inputs
set_output_delay 0 -clock clk_core [all_outputs]
if {[llength [get_ports -quiet s_axis_tready]]} { set_output_delay 425 -clock clk_core [get_ports s_axis_tready] }
check_setup -verbose -unconstrained_endpoints -loops
puts "register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
puts "stream ports"
if {[llength \$stream_inputs]} { report_checks -path_delay max -from \$stream_inputs -format full -digits 1 }
if {[llength [get_ports -quiet s_axis_tready]]} { report_checks -path_delay max -to [get_ports s_axis_tready] -format full -digits 1 }
puts "every path"
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_tns
EOF
    sta -no_init -exit "$build/$top.sta" > "$build/$top.sta.log" 2>&1 \
      || { echo "$top: sta failed, see $build/$top.sta.log"; status=1; continue; }
    cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$build/$top.yosys.log" | tail -n 1 | awk '{print $1}')
    slack=$(grep -E '^worst slack' "$build/$top.sta.log" | awk '{print $NF}')
    if [ -z "$cells" ] || [ -z "$slack" ]; then
      echo "$top: report incomplete"
      status=1
      continue
    fi
    echo "$top: $cells cells, worst slack $slack ps"
    case "$slack" in
      -*) status=1 ;;
    esac
  done
  return $status
}

case "${1:-}" in
  bad)
    status=0
    for variant in BAD_SPECTRUM BAD_PADDING BAD_READY_IN_RESET; do
      compile "$variant" "+define+$variant"
      if simulate "$variant" 1; then
        echo "$variant: passed, so the test missed it"
        status=1
      else
        echo "$variant: failed as it should"
        grep -m 3 ERROR "$build/ingress_${variant}_1.log" || true
      fi
    done
    exit $status
    ;;
  synth)
    synthesize
    exit $?
    ;;
esac

compile good
status=0
for seed in 1 2 3; do
  printf 'seed %s: ' "$seed"
  simulate good "$seed" || status=1
done
exit $status
