#!/bin/sh
# usage: [STAND_IN="decon_filter ..."] [WIDTH=64] [HEIGHT=16] tb/unit/run_top_smoke.sh [bypass|drain|filtered|case:NAME|bad] [extra plusargs]
set -eu
cd "$(dirname "$0")/../.."

kind=${1:-bypass}
shift || true
bad=""
if [ "$kind" = bad ]; then
  bad=1
  kind=bypass
fi
build=build/unit_top
stubs=$build/stubs
mkdir -p "$build"

width=${WIDTH:-64}
height=${HEIGHT:-16}
case $kind in
  case:*)
    # a single-segment case of the project's own vectors
    name=${kind#case:}
    mkdir -p "$build/cases"
    cp "tests/cases/${name}_in.hex" "$build/cases/${name}_in.hex"
    cp "tests/cases/${name}_out.hex" "$build/cases/${name}_out.hex"
    # the floating-point model's pixels, where the case has them, are judged for accuracy too
    if [ -f "tests/cases/${name}_float.hex" ]; then
      cp "tests/cases/${name}_float.hex" "$build/cases/${name}_float.hex"
      set -- "$@" +float="$build/cases/${name}_float.hex"
    fi
    ;;
  *)
    python3 tb/unit/top_smoke_cases.py "$kind" --width "$width" --height "$height" --out "$build/cases" > "$build/cases_$kind.log"
    name=${kind}_${width}x${height}
    ;;
esac

# units not yet in rtl/ come from the stand-ins in the build folder
units=""
for unit in decon_fft16 decon_filter decon_ola; do
  if [ -f "rtl/$unit.sv" ] && ! echo " ${STAND_IN:-} " | grep -q " $unit "; then
    units="$units rtl/$unit.sv"
  else
    units="$units $stubs/$unit.sv"
    echo "stand-in: $unit"
  fi
done
extra=""
for file in rtl/decon_fft16_*.sv rtl/decon_filter_*.sv rtl/decon_ola_*.sv; do
  unit=$(basename "$file" .sv | sed 's/_[a-z]*$//')
  [ -f "$file" ] && ! echo " ${STAND_IN:-} " | grep -q " $unit " && extra="$extra $file"
done

sources="tb/models/ICGx1_ASAP7_75t_L.v rtl/macros/fakeram7_256x32.sv rtl/macros/fakeram_256x128.sv
  rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x28.sv
  rtl/decon_clock_gate.sv rtl/decon_sync.sv rtl/decon_reset_sync.sv
  rtl/decon_sram_256x32.sv rtl/decon_sram_256x128.sv rtl/decon_sram_256x64.sv rtl/decon_sram_64x28.sv
  rtl/decon_ingress.sv rtl/decon_tables.sv rtl/decon_window.sv rtl/decon_delay.sv rtl/decon_row_buffer.sv
  rtl/decon_stage_sequencer.sv rtl/decon_transpose.sv $extra $units rtl/decon_out_fifo.sv rtl/decon.sv
  tb/unit/top_smoke_tb.sv"

# broken copies of the top, each of which must fail
if [ -n "$bad" ]; then
  status=0
  for variant in forward_tail inverse_tail engine_latency column_phase expected_beat forward_tail_2 inverse_tail_2; do
    engines=4
    copy=$build/bad_$variant
    mkdir -p "$copy"
    cp rtl/decon.sv "$copy/decon.sv"
    cp "$build/cases/${name}_out.hex" "$copy/out.hex"
    case $variant in
      forward_tail) sed -i 's/FORWARD_TAIL_4 = WINDOW_LATENCY + ENGINE_LATENCY;/FORWARD_TAIL_4 = WINDOW_LATENCY + ENGINE_LATENCY + 1;/' "$copy/decon.sv" ;;
      inverse_tail) sed -i 's/INVERSE_TAIL_4 = READ_LATENCY/INVERSE_TAIL_4 = 1 + READ_LATENCY/' "$copy/decon.sv" ;;
      engine_latency) sed -i 's/ENGINE_LATENCY = 28;/ENGINE_LATENCY = 27;/' "$copy/decon.sv" ;;
      column_phase) sed -i 's/COLUMN_PHASE = (16 - /COLUMN_PHASE = (17 - /' "$copy/decon.sv" ;;
      expected_beat) sed -i '40s/^\(.\{16\}\)./\1f/' "$copy/out.hex" ;;
      forward_tail_2) engines=2; sed -i 's/FORWARD_TAIL_2 = 16 \*/FORWARD_TAIL_2 = 16 + 16 */' "$copy/decon.sv" ;;
      inverse_tail_2) engines=2; sed -i 's/INVERSE_TAIL_2 = 16 \*/INVERSE_TAIL_2 = 16 + 16 */' "$copy/decon.sv" ;;
    esac
    if cmp -s rtl/decon.sv "$copy/decon.sv" && cmp -s "$build/cases/${name}_out.hex" "$copy/out.hex"; then
      echo "$variant: the change did not apply"
      status=1
      continue
    fi
    verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module top_smoke_tb -DENGINES=$engines -Mdir "$copy/obj" $(echo "$sources" | sed "s#rtl/decon\\.sv#$copy/decon.sv#") \
      > "$copy/build.log" 2>&1 || { echo "$variant: build failed"; status=1; continue; }
    "$copy/obj/Vtop_smoke_tb" +in="$build/cases/${name}_in.hex" +expect="$copy/out.hex" +stall=97 > "$copy/run.log" 2>&1 || true
    if grep -q '^SMOKE PASS' "$copy/run.log" && ! grep -q -E '^ERROR|%Error' "$copy/run.log"; then
      echo "$variant: passed, so the smoke test missed it"
      status=1
    else
      echo "$variant: failed as it should: $(grep -m 1 -E '^ERROR|%Error|SMOKE FAIL' "$copy/run.log")"
    fi
  done
  exit $status
fi

status=0
for engines in 4 2; do
  obj=$build/obj_${engines}
  verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_smoke_tb -DENGINES=$engines -Mdir "$obj" $sources > "$build/build_$engines.log" 2>&1 \
    || { echo "engines $engines: build failed, see $build/build_$engines.log"; status=1; continue; }
  log=$build/${name}_${engines}.log
  "$obj/Vtop_smoke_tb" +in="$build/cases/${name}_in.hex" +expect="$build/cases/${name}_out.hex" "$@" > "$log" 2>&1 || true
  verdict=$(grep -E '^SMOKE (PASS|FAIL)' "$log" | tail -n 1)
  echo "engines $engines: $(grep -E '^tiles' "$log" | tail -n 1)"
  echo "engines $engines: ${verdict:-no verdict, see $log}"
  [ "$verdict" = "SMOKE PASS" ] && ! grep -q -E '^ERROR|%Error' "$log" || status=1
done
exit $status
