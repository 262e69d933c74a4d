#!/bin/sh
# Decoder unit test against the reference model, for every list size
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCID_UNIT_BUILD:-$root/build/unit}/decoder
count=${DECODER_JOBS:-60}
sizes=${DECODER_LIST_SIZES:-"8 4 6"}
mkdir -p "$build"

for size in $sizes; do
  echo "decoder L=$size: generating $count jobs"
  python3 "$root/tests/unit/gen_decoder_vectors.py" "$build/vectors_$size.txt" \
    --count "$count" --list-size "$size" > "$build/vectors_$size.log"

  echo "decoder L=$size: building"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scid_scl_decoder_tb -GLIST_SIZE="$size" \
    --Mdir "$build/obj_$size" -o scid_scl_decoder_tb \
    "$root/rtl/scid_pkg.sv" "$root/tb/scid_idle_pkg.sv" \
    "$root/tb/models/fakeram7_64x256.sv" "$root/tb/models/fakeram7_128x64.sv" \
    "$root"/tb/models/ICGx*_ASAP7_75t_L.sv \
    "$root/rtl/scid_clock_gate.sv" "$root/rtl/scid_path_ram.sv" "$root/rtl/scid_staging_ram.sv" \
    "$root/rtl/scid_scl_path.sv" "$root/rtl/scid_scl_crossbar.sv" "$root/rtl/scid_scl_select.sv" \
    "$root/rtl/scid_output.sv" "$root/rtl/scid_scl_control.sv" "$root/rtl/scid_scl_decoder.sv" \
    "$root/tb/unit/scid_scl_decoder_tb.sv" "$root/tests/unit/scid_scl_decoder_tie.sv" > "$build/build_$size.log" 2>&1 || {
      tail -30 "$build/build_$size.log"; echo "decoder L=$size: build FAILED"; exit 1; }

  echo "decoder L=$size: running"
  "$build/obj_$size/scid_scl_decoder_tb" +vectors="$build/vectors_$size.txt" +ready=70 \
    | tee "$build/run_$size.log"
  grep -q " 0 failed" "$build/run_$size.log" || { echo "decoder L=$size: FAILED"; exit 1; }

  # Reset in the root steps, in the tree walk and near the result
  for delay in 20 700 1490; do
    echo "decoder L=$size: reset $delay cycles into job 1"
    "$build/obj_$size/scid_scl_decoder_tb" +vectors="$build/vectors_$size.txt" +ready=60 \
      +reset_job=1 +reset_delay=$delay > "$build/reset_${size}_$delay.log"
    grep -q " 0 failed" "$build/reset_${size}_$delay.log" || {
      tail -5 "$build/reset_${size}_$delay.log"; echo "decoder L=$size: reset run FAILED"; exit 1; }
  done
  echo "decoder L=$size: passed"
done
