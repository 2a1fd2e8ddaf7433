#!/bin/sh
# usage: run_filter.sh [bad | synth | netlist]
set -eu
cd "$(dirname "$0")/../.."

build=build/unit_filter
python=${PYTHON_EXE:-python3}
sources="rtl/decon_filter_multiplier.sv rtl/decon_sram_256x128.sv rtl/macros/fakeram_256x128.sv tb/unit/filter_tb.sv"
mkdir -p "$build"

compile() {
  variant=$1
  filter=$2
  verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module filter_tb -Mdir "$build/obj_$variant" "$filter" $sources > "$build/build_$variant.log" 2>&1 \
    || { echo "build of $variant failed, see $build/build_$variant.log"; exit 1; }
}

simulate() {
  variant=$1
  seed=$2
  vectors="$build/vectors_$seed"
  log="$build/filter_${variant}_$seed.log"
  "$python" tb/unit/filter_ref.py --seed "$seed" --out "$vectors" > "$build/vectors_$seed.log" \
    || { echo "vector generation failed, see $build/vectors_$seed.log"; return 1; }
  "$build/obj_$variant/Vfilter_tb" +vectors="$vectors" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  echo "${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"
}

case "${1:-}" in

# the bench on the netlist of synth
netlist)
  # cells modelled from their Liberty functions
  synth=$build/synth
  gates=$build/netlist
  [ -f "$synth/decon_filter_netlist.v" ] || { echo "no netlist, run synth first"; exit 1; }
  mkdir -p "$gates"
  reads=""
  for lib in "$synth"/lib/*.lib; do
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
  yosys -q -p "$reads read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib; read_verilog $synth/decon_filter_netlist.v; hierarchy -top decon_filter; write_verilog -noattr $gates/decon_filter_gates.v" \
    > "$gates/yosys.log" 2>&1 || { echo "cell models failed, see $gates/yosys.log"; exit 1; }
  verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style +define+FILTER_NETLIST \
    --top-module filter_tb -Mdir "$build/obj_netlist" "$gates/decon_filter_gates.v" rtl/macros/fakeram_256x128.sv \
    tb/unit/filter_tb.sv > "$build/build_netlist.log" 2>&1 \
    || { echo "build of netlist failed, see $build/build_netlist.log"; exit 1; }
  status=0
  for seed in 1 2 3; do
    printf 'netlist seed %s: ' "$seed"
    simulate netlist "$seed" || status=1
  done
  exit $status
  ;;

# copies of the RTL with a planted fault each, which the bench must fail
bad)
  variants="seed_entry half_up offset_code offset_three offset_floor narrow_a narrow_x unsigned_x"
  for variant in $variants; do
    mkdir -p "$build/$variant"
  done
  # seed entry 37 one lower than the formula gives (one higher would change no r1)
  sed 's|16'"'"'((2 \*\* 24 / (129 + 2 \* index) + 1) / 2)|16'"'"'((2 ** 24 / (129 + 2 * index) + 1) / 2 - ((index == 37) ? 1 : 0))|' \
    rtl/decon_filter.sv > "$build/seed_entry/decon_filter.sv"
  # the output rounded half up, by leaving bit 0 of a tie set
  sed 's| && !tie_re}|}|; s| && !tie_im}|}|' rtl/decon_filter.sv > "$build/half_up/decon_filter.sv"
  # the top bit of the offset code lost, so k = 4 adds no offset
  sed 's|^\( *assign offset_code = \)offset_code_tag\[8\];|\1{1'"'"'b0, offset_code_tag[8][1:0]};|' \
    rtl/decon_filter.sv > "$build/offset_code/decon_filter.sv"
  # k = 3 taken as 2, by dropping the single term where bit 1 is set
  sed 's|^\( *assign single_[ri][em] = \)offset_code\[0\]|\1offset_code == 3'"'"'d1|' \
    rtl/decon_filter.sv > "$build/offset_three/decon_filter.sv"
  # rnd(P, 11) rounded down at a tie, by an addend one lower
  sed 's|\.addend(33'"'"'d1024)|.addend(33'"'"'d1023)|' rtl/decon_filter.sv > "$build/offset_floor/decon_filter.sv"
  # A wrapped at 21 bits
  sed 's#^\( *a_\(re\|im\) <= \)\(.*\);$#\122'"'"'($signed(21'"'"'(\3)));#' rtl/decon_filter.sv > "$build/narrow_a/decon_filter.sv"
  # X carried at the 16 bits of a column output with an exponent
  sed 's#logic signed \[20:0\] sample_\(re\|im\) \[1:8\];#logic signed [15:0] sample_\1 [1:8];#' rtl/decon_filter.sv \
    > "$build/narrow_x/decon_filter.sv"
  # X extended without its sign
  sed "s#22'(sample_\(re\|im\)\[8\])#22'({1'b0, sample_\1[8]})#" rtl/decon_filter.sv > "$build/unsigned_x/decon_filter.sv"
  status=0
  for variant in $variants; do
    if cmp -s rtl/decon_filter.sv "$build/$variant/decon_filter.sv"; then
      echo "$variant: the line to change was not found, so no faulty copy was made"
      status=1
      continue
    fi
    if [ "$variant" = half_up ] && grep -q '!tie_' "$build/$variant/decon_filter.sv"; then
      echo "$variant: one part still rounds half to even, so the copy is not the planted fault"
      status=1
      continue
    fi
    compile "$variant" "$build/$variant/decon_filter.sv"
    printf '%s seed 1: ' "$variant"
    if simulate "$variant" 1; then
      echo "$variant: passed, so the bench missed it"
      status=1
    else
      echo "$variant: failed as it should"
      grep -m 3 '^ERROR' "$build/filter_${variant}_1.log" || true
    fi
  done
  exit $status
  ;;

# synthesis alone and timing at SS, which passes at 100 ps of slack
synth)
  synth=$build/synth
  kit=$FLOW_HOME/platforms/asap7/lib/NLDM
  mkdir -p "$synth/lib"
  for group in AO INVBUF OA SIMPLE SEQ; do
    for source in "$kit"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*; do
      target="$synth/lib/$(basename "$source" .gz)"
      case "$source" in
        *.gz) gzip -dc "$source" > "$target" ;;
        *) cp "$source" "$target" ;;
      esac
    done
  done
  logic_libs=$(ls "$synth"/lib/*.lib | grep -v SEQ | tr "\n" " ")
  sequential_lib=$(ls "$synth"/lib/*SEQ*.lib)
  macro_lib=$kit/fakeram_256x128.lib

  printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$synth/abc.constr"
  {
    for lib in $logic_libs $sequential_lib $macro_lib; do
      echo "read_liberty -lib $lib"
    done
    echo "read_slang rtl/decon_filter.sv rtl/decon_filter_multiplier.sv rtl/decon_sram_256x128.sv --top decon_filter"
    echo "hierarchy -check -top decon_filter"
    echo "synth -top decon_filter -flatten -extra-map +/choices/kogge-stone.v"
    echo "opt -purge"
    echo "dfflibmap -liberty $sequential_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use *ASRH* -dont_use DFFL*"
    echo "opt"
    echo "setundef -zero"
    printf 'abc -script "+&get -n;&st;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c" -constr %s' "$synth/abc.constr"
    for lib in $logic_libs; do
      printf ' -liberty %s' "$lib"
    done
    echo " -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
    echo "splitnets"
    echo "opt_clean -purge"
    echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L"
    printf 'tee -o %s stat' "$synth/decon_filter_stat.txt"
    for lib in $logic_libs $sequential_lib $macro_lib; do
      printf ' -liberty %s' "$lib"
    done
    echo
    echo "check -assert"
    echo "write_verilog -noattr -noexpr -nohex -nodec $synth/decon_filter_netlist.v"
  } > "$synth/decon_filter.ys"
  mkdir -p /tmp/unit_filter
  TMPDIR=/tmp/unit_filter timeout 3600 yosys -q -l "$synth/yosys.log" "$synth/decon_filter.ys" > /dev/null \
    || { echo "synthesis failed, see $synth/yosys.log"; exit 1; }

  # The 5% derate applies to data paths, and the uncertainty covers the ideal clock.
  cat > "$synth/decon_filter_sta.tcl" <<TCL
foreach lib [list $logic_libs $sequential_lib $macro_lib] {
  read_liberty \$lib
}
read_verilog $synth/decon_filter_netlist.v
link_design decon_filter
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]
set_input_delay ${FILTER_INPUT_DELAY:-250} -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay ${FILTER_OUTPUT_DELAY:-250} -clock clk [all_outputs]
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
if {[llength \$macros] != 3} {
  error "expected 3 macros, found [llength \$macros]"
}
puts "section worst"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
puts "section macro read"
report_checks -path_delay max -from \$macros -digits 1
puts "section register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1
puts "section input"
report_checks -path_delay max -from [all_inputs] -digits 1
puts "section output"
report_checks -path_delay max -to [all_outputs] -digits 1
report_check_types -max_slew -max_capacitance -violators
report_tns
report_wns
report_worst_slack -max
TCL
  sta -no_init -exit "$synth/decon_filter_sta.tcl" > "$synth/sta.log" 2>&1 \
    || { echo "timing failed, see $synth/sta.log"; exit 1; }
  grep -q '^worst slack' "$synth/sta.log" || { echo "no slack in $synth/sta.log"; exit 1; }
  if grep -q '^Error' "$synth/sta.log"; then
    echo "timing reported an error, see $synth/sta.log"
    exit 1
  fi
  grep -E 'cells$|Chip area' "$synth/decon_filter_stat.txt" | tail -n 2
  grep -E '^(worst slack|tns|wns)' "$synth/sta.log"
  slack=$(awk '/^worst slack/ { print $NF }' "$synth/sta.log")
  awk -v slack="$slack" 'BEGIN { exit !(slack >= 100) }' || { echo "worst slack below 100 ps"; exit 1; }
  ;;

# three seeds on Verilator and one on Icarus
*)
  compile good rtl/decon_filter.sv
  status=0
  for seed in 1 2 3; do
    printf 'seed %s: ' "$seed"
    simulate good "$seed" || status=1
  done

  # four-state run, where no output may be unknown after reset
  log=$build/filter_icarus_1.log
  iverilog -g2012 -s filter_tb -o "$build/filter_icarus.vvp" rtl/decon_filter.sv $sources > "$log" 2>&1 \
    || { echo "icarus build failed, see $log"; exit 1; }
  vvp -n "$build/filter_icarus.vvp" +vectors="$build/vectors_1" >> "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  echo "icarus seed 1: ${verdict:-no verdict}"
  { [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; } || status=1
  exit $status
  ;;
esac
