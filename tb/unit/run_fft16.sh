#!/bin/sh
# usage: run_fft16.sh [bad | timing], with ADDER (kogge-stone, sklansky, brent-kung) and
# PERIOD (ps) for timing
set -eu
cd "$(dirname "$0")/../.."

build=build/unit_fft
python=${PYTHON_EXE:-python3}
sources="rtl/decon_fft16_compress.sv rtl/decon_fft16_butterfly.sv rtl/decon_fft16_rotate.sv rtl/decon_fft16_scale.sv
         rtl/decon_fft16_multiply.sv rtl/decon_fft16.sv"
mkdir -p "$build"

# configurations as INVERSE_BLOCKSCALE: forward column, forward with row blocks (an exponent per
# sample), inverse row, inverse with column block scaling
configurations="0_0 0_1 1_0 1_1"

# compile VARIANT CONFIGURATION [verilator options], with the engine from ENGINE if set
compile() {
  variant=$1
  configuration=$2
  shift 2
  engine=${ENGINE:-rtl/decon_fft16.sv}
  verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module fft16_tb -GINVERSE="${configuration%_*}" -GBLOCK_SCALE="${configuration#*_}" \
    -Mdir "$build/obj_${variant}_$configuration" "$@" $(echo $sources | sed "s#rtl/decon_fft16.sv#$engine#") \
    tb/unit/fft16_tb.sv > "$build/build_${variant}_$configuration.log" 2>&1 \
    || { echo "build of $variant, configuration $configuration failed, see $build/build_${variant}_$configuration.log"
         exit 1; }
}

# vectors from the model; the model's own checks (link widths, numpy, coverage) must pass too
vectors() {
  name=$1
  configuration=$2
  seed=$3
  shift 3
  "$python" tb/unit/fft16_ref.py --inverse "${configuration%_*}" --block-scale "${configuration#*_}" --seed "$seed" \
    --vectors "$build/$name.hex" "$@" > "$build/$name.model.log" 2>&1
}

simulate() {
  variant=$1
  configuration=$2
  name=$3
  log="$build/$name.$variant.log"
  "$build/obj_${variant}_$configuration/Vfft16_tb" +vectors="$build/$name.hex" +verilator+seed+"${4:-1}" \
    +verilator+rand+reset+2 > "$log" 2>&1 || true
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  echo "$name, $variant: ${verdict:-no verdict}"
  [ "$verdict" = PASS ] && ! grep -q '^ERROR' "$log"
}

# mutant NAME PATTERN REPLACEMENT: a copy of the engine with one change, in ENGINE
mutant() {
  ENGINE=$build/mutant_$1/decon_fft16.sv
  mkdir -p "$build/mutant_$1"
  sed "s/$2/$3/" rtl/decon_fft16.sv > "$ENGINE"
  if cmp -s rtl/decon_fft16.sv "$ENGINE"; then
    echo "mutant $1: pattern not found in rtl/decon_fft16.sv"
    exit 1
  fi
}

if [ "${1:-}" = "bad" ]; then
  status=0
  expect_failure() {
    if "$@"; then
      echo "  passed, so the check missed it"
      status=1
    else
      echo "  failed as it should"
    fi
  }
  for configuration in $configurations; do
    compile good "$configuration"
    compile BAD_SHIFT "$configuration" +define+BAD_SHIFT
    compile BAD_TAG "$configuration" +define+BAD_TAG
    # in_frame counts only in inverse column blocks
    if [ "$configuration" = 1_1 ]; then
      compile BAD_FRAME_1 "$configuration" +define+BAD_FRAME=1
      compile BAD_FRAME_2 "$configuration" +define+BAD_FRAME=2
    fi

    echo "configuration $configuration: reference with Tw[3] one LSB off"
    vectors "twiddle_$configuration" "$configuration" 1 --twiddle-error 3 1 || { echo "  model failed"; status=1; }
    expect_failure simulate good "$configuration" "twiddle_$configuration"
    grep -m 2 ERROR "$build/twiddle_$configuration.good.log" || true

    echo "configuration $configuration: reference with Tw[3] 2000 LSB off, seen by the numpy check"
    expect_failure vectors "numpy_$configuration" "$configuration" 1 --twiddle-error 3 2000
    grep "numpy" "$build/numpy_$configuration.model.log" || true

    vectors "good_${configuration}_1" "$configuration" 1 || { echo "  model failed"; status=1; }
    # the forward column engine takes neither a shift nor a format
    if [ "$configuration" != 0_0 ]; then
      echo "configuration $configuration: blocks driven with another shift or format"
      expect_failure simulate BAD_SHIFT "$configuration" "good_${configuration}_1"
      grep -m 2 ERROR "$build/good_${configuration}_1.BAD_SHIFT.log" || true
    fi
    if [ "$configuration" = 1_1 ]; then
      for bits in 1 2; do
        echo "configuration $configuration: blocks driven with in_frame bit $((bits - 1)) inverted"
        expect_failure simulate "BAD_FRAME_$bits" "$configuration" "good_${configuration}_1"
        grep -m 2 ERROR "$build/good_${configuration}_1.BAD_FRAME_$bits.log" || true
      done
    fi
    echo "configuration $configuration: one tag changed"
    expect_failure simulate BAD_TAG "$configuration" "good_${configuration}_1"
    grep -m 2 ERROR "$build/good_${configuration}_1.BAD_TAG.log" || true
  done

  # faults in the share, block scale and column frame logic
  for fault in share_half_up share_tie_high share_tie_low share_tie_half share_tie_next share_limit_high share_limit_low \
               share_sixteen share_early share_late threshold_off load_early load_late row_load_early row_range_high \
               row_range_low row_select row_constant_re row_constant_im row_sticky row_sticky_width row_position \
               row_exponent row_upper_carry column_round column_upper_carry block_early block_late \
               frame_constant_re frame_constant_lower_re frame_constant_im frame_constant_lower_im frame_sticky \
               frame_sticky_width frame_quarter_bits frame_limit_high frame_limit_low frame_limit_carry \
               frame_limit_low_carry whole_half whole_sign whole_select frame_unscaled frame_early frame_late \
               fixed_constant; do
    case $fault in
      share_half_up)
        mutant "$fault" 'rounded_re\[1\] && !tie' 'rounded_re[1]'
        configuration=1_0 ;;
      share_tie_high)
        mutant "$fault" 'index < 6' 'index < 5'
        configuration=1_0 ;;
      share_tie_low)
        mutant "$fault" 'int index = 0; index < 6' 'int index = 1; index < 6'
        configuration=1_0 ;;
      share_tie_half)
        mutant "$fault" "amount > 3'(index + 1)" "amount > 3'(index)"
        configuration=1_0 ;;
      share_tie_next)
        mutant "$fault" "amount > 3'(index + 1)" "amount > 3'(index + 2)"
        configuration=1_0 ;;
      share_limit_high)
        mutant "$fault" "halved_re > 25'sd262142" "halved_re > 25'sd262143"
        configuration=1_0 ;;
      share_limit_low)
        mutant "$fault" "halved_re < -25'sd262145" "halved_re < -25'sd262146"
        configuration=1_0 ;;
      share_sixteen)
        mutant "$fault" 'real_part <= share;' "real_part <= 18'(column_re);"
        configuration=1_0 ;;
      share_early)
        mutant "$fault" "count == 4'd10" "count == 4'd9"
        configuration=1_1 ;;
      share_late)
        mutant "$fault" "count == 4'd10" "count == 4'd11"
        configuration=1_1 ;;
      threshold_off)
        mutant "$fault" '(sum >> (15 + limit)) == .0' 'sum <= (1 << (15 + limit))'
        configuration=1_1 ;;
      load_early)
        mutant "$fault" 'position(count, RESULT_DEPTH - 1)' 'position(count, RESULT_DEPTH - 2)'
        configuration=1_1 ;;
      load_late)
        mutant "$fault" 'position(count, RESULT_DEPTH - 1)' 'position(count, RESULT_DEPTH)'
        configuration=1_0 ;;
      row_range_high)
        mutant "$fault" "24'h3fff) != 24'h3fff" "24'h1fff) != 24'h1fff"
        configuration=0_1 ;;
      row_range_low)
        mutant "$fault" "(value >>> (18 + e)) == -24'sd1" "(value >>> (17 + e)) == -24'sd1"
        configuration=0_1 ;;
      row_select)
        mutant "$fault" "fits\[2:1\] & ~fits\[1:0\]" "fits[2:1]"
        configuration=0_1 ;;
      row_constant_re)
        mutant "$fault" "quarters_re = 2'd1;" "quarters_re = 2'd2;"
        configuration=0_1 ;;
      row_constant_im)
        mutant "$fault" "quarters_im = 2'd3;" "quarters_im = 2'd2;"
        configuration=0_1 ;;
      row_sticky)
        mutant "$fault" " + 3'(sticky) >= 3'd4" " >= 3'd4"
        configuration=0_1 ;;
      row_sticky_width)
        mutant "$fault" "result_im\[1 + e:0\]" "result_im[e:0]"
        configuration=0_1 ;;
      row_position)
        mutant "$fault" "position(count, RESULT_DEPTH);" "position(count, RESULT_DEPTH - 1);"
        configuration=0_1 ;;
      row_exponent)
        mutant "$fault" "scaled_exponent <= {select\[3\] | select\[2\], select\[3\] | select\[1\]}" \
          "scaled_exponent <= {select[3] | select[1], select[3] | select[2]}"
        configuration=0_1 ;;
      row_upper_carry)
        mutant "$fault" "\&candidate_im\[e\]\[11:2\]" "\&candidate_im[e][10:2]"
        configuration=0_1 ;;
      column_round)
        mutant "$fault" "scaled_carry_im <= result_im\[1\];" "scaled_carry_im <= result_im[0];"
        configuration=0_0 ;;
      column_upper_carry)
        mutant "$fault" "\&result_re\[11:2\]" "\&result_re[10:2]"
        configuration=0_0 ;;
      row_load_early)
        mutant "$fault" 'position(count, RESULT_DEPTH - 1)' 'position(count, RESULT_DEPTH - 2)'
        configuration=0_1 ;;
      block_early)
        mutant "$fault" 'position(count, LATENCY - 1)' 'position(count, LATENCY - 2)'
        configuration=0_0 ;;
      block_late)
        mutant "$fault" 'position(count, LATENCY - 1)' 'position(count, LATENCY)'
        configuration=1_1 ;;
      frame_constant_re)
        mutant "$fault" "? 2'd1 : 2'd3;" "? 2'd2 : 2'd3;"
        configuration=1_1 ;;
      frame_constant_lower_re)
        mutant "$fault" "? 2'd1 : 2'd3;" "? 2'd1 : 2'd2;"
        configuration=1_1 ;;
      frame_constant_im)
        mutant "$fault" "2'd2 + 2'(sticky_im)" "2'd1 + 2'(sticky_im)"
        configuration=1_1 ;;
      frame_constant_lower_im)
        mutant "$fault" "2'(sticky_im) : 2'd3" "2'(sticky_im) : 2'd2"
        configuration=1_1 ;;
      frame_sticky)
        mutant "$fault" "2'd2 + 2'(sticky_im)" "2'd2"
        configuration=1_1 ;;
      frame_sticky_width)
        mutant "$fault" "scaled_im\[4:0\]" "scaled_im[3:0]"
        configuration=1_1 ;;
      frame_quarter_bits)
        mutant "$fault" "3'(scaled_re\[6:5\])" "3'(scaled_re[5:4])"
        configuration=1_1 ;;
      frame_limit_high)
        mutant "$fault" "floor_value > 24'sd32767 ||" "floor_value > 24'sd32768 ||"
        configuration=1_1 ;;
      frame_limit_low)
        mutant "$fault" "floor_value < -24'sd32769 ||" "floor_value < -24'sd32770 ||"
        configuration=1_1 ;;
      frame_limit_carry)
        mutant "$fault" " || (floor_value == 24'sd32767 && carry)" ""
        configuration=1_1 ;;
      frame_limit_low_carry)
        mutant "$fault" " || (floor_value == -24'sd32769 && !carry)" ""
        configuration=1_1 ;;
      whole_half)
        mutant "$fault" "real_part <= 18'(scaled_re\[15:0\]);" "real_part <= 18'(scaled_re[30:15]);"
        configuration=1_1 ;;
      whole_sign)
        mutant "$fault" "{scaled_re\[30\], scaled_re\[30:16\]}" "{1'b0, scaled_re[30:16]}"
        configuration=1_1 ;;
      whole_select)
        mutant "$fault" "end else if (scaled_frame\[1\])" "end else if (scaled_frame[0])"
        configuration=1_1 ;;
      frame_unscaled)
        mutant "$fault" "applied_frame <= block_scale ? block_frame : 2'd0;" "applied_frame <= block_frame;"
        configuration=1_1 ;;
      # A frame taken up to two advances early or four late is still the block's own, since
      # in_frame is steady over the block, so the faults move it to the next block.
      frame_early)
        mutant "$fault" "block_frame <= in_frame;" \
          "end if (position(count, LATENCY - 4) == 4'd0) begin block_frame <= in_frame;"
        configuration=1_1 ;;
      frame_late)
        mutant "$fault" "block_frame <= in_frame;" \
          "end if (position(count, LATENCY + 4) == 4'd0) begin block_frame <= in_frame;"
        configuration=1_1 ;;
      fixed_constant)
        mutant "$fault" "? 2'd1 : 2'd3;" "? 2'd1 : 2'd2;"
        configuration=1_0 ;;
    esac
    compile "$fault" "$configuration"
    ENGINE=
    echo "configuration $configuration: engine with fault $fault"
    expect_failure simulate "$fault" "$configuration" "good_${configuration}_1"
    grep -m 2 ERROR "$build/good_${configuration}_1.$fault.log" || true
  done
  exit $status
fi

if [ "${1:-}" = "timing" ]; then
  adder=${ADDER:-kogge-stone}
  period=${PERIOD:-943}
  # ABC's delay target: the period less uncertainty, flop and derate budgets and the synthesis margin
  delay=$((period - 28 - 110 - 50 - 100))
  case $adder in
    kogge-stone) adder_map="-extra-map +/choices/kogge-stone.v" ;;
    sklansky) adder_map="-extra-map +/choices/sklansky.v" ;;
    brent-kung) adder_map="" ;;
    *) echo "unknown ADDER $adder"; exit 1 ;;
  esac
  libraries=$build/lib
  mkdir -p "$libraries"
  for group in SIMPLE INVBUF AO OA; do
    zcat "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz > "$libraries/${group}_LVT_SS.lib"
  done
  cp "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$libraries/SEQ_LVT_SS.lib"
  liberty="-liberty $libraries/SIMPLE_LVT_SS.lib -liberty $libraries/INVBUF_LVT_SS.lib -liberty $libraries/AO_LVT_SS.lib
           -liberty $libraries/OA_LVT_SS.lib"
  status=0
  for inverse in 0 1; do
    name=$build/timing_${inverse}_$adder
    cat > "$name.abc" <<EOF
&get -n
&st
&dch
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c
EOF
    printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$name.constr"
    cat > "$name.ys" <<EOF
read_slang $(echo $sources) --top decon_fft16 -GINVERSE=$inverse -GTAG_WIDTH=2 -GBLOCK_SCALE=1
hierarchy -check -top decon_fft16
synth -flatten -top decon_fft16 -noabc $adder_map
rename -wire t:\$_*DFF*
dfflibmap -liberty $libraries/SEQ_LVT_SS.lib -dont_use DFFHQx4* -dont_use *ASRH* -dont_use SDF* -dont_use ICG* -dont_use DFFL*
opt
abc -script $name.abc -constr $name.constr -D $delay $(echo $liberty) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $name.stat stat $(echo $liberty) -liberty $libraries/SEQ_LVT_SS.lib
write_verilog -noattr $name.v
EOF
    TMPDIR=/tmp yosys -q -l "$name.yosys.log" "$name.ys" > /dev/null \
      || { echo "inverse $inverse: synthesis failed, see $name.yosys.log"; status=1; continue; }
    cat > "$name.sta" <<EOF
foreach group {SIMPLE INVBUF AO OA SEQ} {
  read_liberty $libraries/\${group}_LVT_SS.lib
}
read_verilog $name.v
link_design decon_fft16
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout cap slew}
foreach stage {count* sample* *u_span8.* *u_twiddle8.* *u_span4.* *u_twiddle4.* *u_span2.* *u_twiddle2.* *u_span1.*
               block_* *g_block_scale.sum* *g_block_scale.* applied_* scaled* *g_row_format.scaled_* *g_share.share*
               *g_share.exact* *g_share.real_part* out_*} {
  set ends [get_pins -quiet -of_objects [get_cells -quiet \$stage] -filter "name == D"]
  if {[llength \$ends] == 0} {
    puts "stage \$stage: no registers"
    continue
  }
  set path [find_timing_paths -path_delay max -to \$ends]
  if {\$path eq ""} {
    puts "stage \$stage: no constrained path"
    continue
  }
  puts [format "stage %-14s %4d registers, worst slack %8.2f ps" \$stage [llength \$ends] [get_property \$path slack]]
}
set worst [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]]
puts [format "worst register to register slack %.2f ps" [get_property \$worst slack]]
EOF
    sta -no_init -exit "$name.sta" > "$name.sta.log" 2>&1 \
      || { echo "inverse $inverse: sta failed, see $name.sta.log"; status=1; continue; }
    cells=$(awk '/ cells$/ {print $1}' "$name.stat" | tail -n 1)
    flops=$(awk '/DFFHQNx1_ASAP7_75t_L/ {print $1}' "$name.stat" | tail -n 1)
    slack=$(sed -n 's/^worst register to register slack \(.*\) ps$/\1/p' "$name.sta.log")
    if [ -z "$cells" ] || [ -z "$slack" ]; then
      echo "inverse $inverse: no cell count or slack in the reports"
      status=1
      continue
    fi
    grep '^stage ' "$name.sta.log"
    echo "inverse $inverse, $adder carries, period $period ps: $cells cells ($flops flops), worst slack $slack ps"
    # the synthesis margin of 100 ps must be left before placement
    if awk -v slack="$slack" 'BEGIN { exit !(slack < 100) }'; then
      echo "  slack below the 100 ps synthesis margin"
      status=1
    fi
  done
  exit $status
fi

status=0
for configuration in $configurations; do
  compile good "$configuration"
  for seed in 1 2 3; do
    vectors "good_${configuration}_$seed" "$configuration" "$seed" \
      || { echo "model checks failed, see $build/good_${configuration}_$seed.model.log"; status=1; continue; }
    simulate good "$configuration" "good_${configuration}_$seed" "$seed" || status=1
  done

  # four-state: out_tag is compared from the first edge of reset, so it must never be unknown
  iverilog -g2012 -o "$build/icarus_$configuration.vvp" -s fft16_tb -P fft16_tb.INVERSE="${configuration%_*}" \
    -P fft16_tb.BLOCK_SCALE="${configuration#*_}" $sources tb/unit/fft16_tb.sv \
    > "$build/icarus_build_$configuration.log" 2>&1 \
    || { echo "icarus build, configuration $configuration failed, see $build/icarus_build_$configuration.log"; exit 1; }
  log="$build/icarus_${configuration}_1.log"
  vvp -n "$build/icarus_$configuration.vvp" +vectors="$build/good_${configuration}_1.hex" > "$log" 2>&1 || true
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  echo "icarus_${configuration}_1: ${verdict:-no verdict}"
  [ "$verdict" = PASS ] && ! grep -q '^ERROR' "$log" || status=1
done
exit $status
