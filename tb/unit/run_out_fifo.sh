#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

build=build/unit_infra
sources="rtl/decon_sync.sv rtl/decon_reset_sync.sv rtl/decon_out_fifo.sv tb/unit/out_fifo_tb.sv"
mkdir -p "$build"

compile() {
  variant=$1
  shift
  verilator --binary --timing -j 4 --timescale 1ps/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module out_fifo_tb -Mdir "$build/obj_$variant" "$@" $sources > "$build/build_$variant.log" 2>&1 \
    || { echo "build of $variant failed, see $build/build_$variant.log"; exit 1; }
}

simulate() {
  variant=$1
  seed=$2
  log="$build/out_fifo_${variant}_$seed.log"
  "$build/obj_$variant/Vout_fifo_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  echo "${verdict:-no verdict}"
  [ "$verdict" = PASS ] && ! grep -q '^ERROR' "$log"
}

# broken testbench variants, each of which must fail
if [ "${1:-}" = "bad" ]; then
  status=0
  for variant in BAD_NO_CORE_RESET_IN_OUT BAD_IGNORE_ROOM BAD_SHORT_RESET; do
    compile "$variant" "+define+$variant"
    if simulate "$variant" 1; then
      echo "$variant: passed, so the test missed it"
      status=1
    else
      echo "$variant: failed as it should"
      grep -m 3 ERROR "$build/out_fifo_${variant}_1.log" || true
    fi
  done
  exit $status
fi

# three seeds from random register contents, then one four-state run
compile good
status=0
for seed in 1 2 3; do
  printf 'verilator seed %s: ' "$seed"
  simulate good "$seed" || status=1
done

log="$build/out_fifo_icarus_1.log"
iverilog -g2012 -s out_fifo_tb -o "$build/out_fifo_icarus.vvp" $sources > "$log" 2>&1 \
  && vvp -n "$build/out_fifo_icarus.vvp" +seed=1 >> "$log" 2>&1 || true
verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
echo "icarus seed 1: ${verdict:-no verdict}"
[ "$verdict" = PASS ] && ! grep -q '^ERROR' "$log" || status=1
exit $status
