#!/bin/sh
# Unit test of decon_ola. With no argument it runs three seeds of stimulus and
# gaps on Verilator and one on Icarus, and passes when every run prints PASS.
# With "bad" it builds each broken variant of the testbench and passes only when
# every one of them fails and the same forces with the correct parameters pass.
# With "synth" it synthesizes the unit for ASAP7 (SS, LVT, SRAMs as black boxes)
# and times it at 943 ps.
set -eu
cd "$(dirname "$0")/../.."

build=build/unit_ola
sources="rtl/decon_sram_256x64.sv rtl/decon_sram_64x28.sv rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x28.sv
 rtl/decon_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v rtl/decon_ola.sv tb/unit/ola_tb.sv"
mkdir -p "$build"

compile() {
  variant=$1
  shift
  verilator --binary --timing -j 4 --timescale 1ps/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module ola_tb -Mdir "$build/obj_$variant" "$@" $sources > "$build/build_$variant.log" 2>&1 \
    || { echo "build of $variant failed, see $build/build_$variant.log"; exit 1; }
}

stimulus() {
  seed=$1
  "${PYTHON_EXE:-python3}" tb/unit/ola_ref.py "$build/stimulus_$seed" --seed "$seed" > "$build/ref_$seed.log" 2>&1 \
    || { echo "reference for seed $seed failed, see $build/ref_$seed.log"; return 1; }
}

simulate() {
  variant=$1
  seed=$2
  log="$build/ola_${variant}_$seed.log"
  "$build/obj_$variant/Vola_tb" +seed="$seed" +stimulus="$build/stimulus_$seed" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 > "$log" 2>&1 || true
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  echo "${verdict:-no verdict}"
  [ "$verdict" = PASS ] && ! grep -q '^ERROR' "$log"
}

synthesize() {
  lib=$build/lib
  kit=$FLOW_HOME/platforms/asap7/lib/NLDM
  mkdir -p "$lib"
  for group in SIMPLE INVBUF AO OA SEQ; do
    source_lib=$(ls "$kit"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | head -n 1)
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
  top=decon_ola
  cat > "$build/$top.ys" <<EOF
read_liberty -lib $kit/fakeram_256x64.lib
read_liberty -lib $kit/fakeram7_64x28.lib
read_slang rtl/decon_sram_256x64.sv rtl/decon_sram_64x28.sv rtl/decon_ola.sv --top $top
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
    || { echo "$top: yosys failed, see $build/$top.yosys.log"; return 1; }
  cat > "$build/$top.sta" <<EOF
foreach group {SIMPLE INVBUF AO OA SEQ} { read_liberty $lib/\$group.lib }
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram7_64x28.lib
read_verilog $build/$top.v
link_design $top
create_clock -name clk_core -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_core [all_outputs]
puts "register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
puts "macro to register"
report_checks -path_delay max -from [get_cells -hierarchical *u_macro] -format full -digits 1
puts "register to macro"
report_checks -path_delay max -to [get_cells -hierarchical *u_macro] -format full -digits 1
puts "every path"
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_tns
EOF
  sta -no_init -exit "$build/$top.sta" > "$build/$top.sta.log" 2>&1 \
    || { echo "$top: sta failed, see $build/$top.sta.log"; return 1; }
  cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$build/$top.yosys.log" | tail -n 1 | awk '{print $1}')
  macros=$(grep -cE '^ *(fakeram_256x64|fakeram7_64x28) +\\(u_line[0-3]|u_quarter)\.u_macro ' "$build/$top.v" || true)
  slack=$(grep -E '^worst slack' "$build/$top.sta.log" | awk '{print $NF}')
  if [ -z "$cells" ] || [ -z "$slack" ] || [ "$macros" != 5 ] || grep -q -i '^error' "$build/$top.sta.log"; then
    echo "$top: report incomplete or $macros macros instead of 5, see $build/$top.yosys.log and $build/$top.sta.log"
    return 1
  fi
  echo "$top: $cells cells and $macros macros, worst slack $slack ps"
  case "$slack" in
    -*) return 1 ;;
  esac
  return 0
}

case "${1:-}" in
  bad)
    stimulus 1
    status=0
    compile NEUTRAL +define+NEUTRAL
    if simulate NEUTRAL 1; then
      echo "NEUTRAL: forces with the correct parameters pass"
    else
      echo "NEUTRAL: forces with the correct parameters fail, so the broken variants prove nothing"
      grep -m 3 ERROR "$build/ola_NEUTRAL_1.log" || true
      status=1
    fi
    for variant in BAD_SHARE BAD_FIRST_BAND BAD_WRAP BAD_VALUE_LOW BAD_VALUE_HIGH BAD_CODE_LOW BAD_CODE_HIGH \
      BAD_HALF_UP BAD_LIMIT_LOW BAD_LIMIT_HIGH BAD_END_OLD BAD_CODE_OLD BAD_HIGH_DROPPED BAD_KEEP_SHARE \
      BAD_KEEP_HIGH BAD_KEEP_NEIGHBOUR BAD_QUARTER BAD_EXTRA_READ BAD_HELD BAD_HIGH_UNSIGNED BAD_FINISH_19 \
      BAD_ROUND BAD_TIE BAD_CLAMP BAD_CLAMP_LOW; do
      compile "$variant" "+define+$variant"
      log="$build/ola_${variant}_1.log"
      if simulate "$variant" 1; then
        echo "$variant: passed, so the test missed it"
        status=1
      elif grep -q '^FAIL' "$log" && grep -q '^ERROR' "$log"; then
        echo "$variant: failed as it should"
        grep -m 3 ERROR "$log" || true
      else
        echo "$variant: ended without a verdict, see $log"
        status=1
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
  stimulus "$seed" || { status=1; continue; }
  printf 'seed %s: ' "$seed"
  simulate good "$seed" || status=1
  grep "tiles," "$build/ola_good_$seed.log" || true
done

# four-state run
log="$build/ola_icarus_1.log"
iverilog -g2012 -s ola_tb -o "$build/ola_icarus.vvp" $sources > "$log" 2>&1 \
  && vvp -n "$build/ola_icarus.vvp" +seed=1 +stimulus="$build/stimulus_1" >> "$log" 2>&1 || true
verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
echo "icarus seed 1: ${verdict:-no verdict}"
[ "$verdict" = PASS ] && ! grep -q '^ERROR' "$log" || status=1
exit $status
