#!/usr/bin/env bash
# Decoder unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/decoder_unit}
sizes=${LIST_SIZES:-"4 8"}
scale=${SCALE:-2}
seed=${SEED:-1}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
sources=(
  rtl/pbch_pkg.sv
  rtl/pbch_tie_low.sv
  rtl/models/fakeram_256x64.sv
  rtl/models/fakeram7_128x64.sv
  rtl/pbch_sram_256x64.sv
  rtl/pbch_sram_128x64.sv
  rtl/pbch_dec_llr_unit.sv
  rtl/pbch_dec_stages.sv
  rtl/pbch_dec_sum_mask.sv
  rtl/pbch_dec_crc.sv
  rtl/pbch_dec_select.sv
  rtl/pbch_list_decoder.sv
  tb/unit/decoder_tb.sv
)

mkdir -p "$build"
cd "$root"
failed=0

# Run the bench once and keep its log
run() {
  local name=$1
  shift
  echo "decoder_run: $name: running"
  "$@" | tee "$build/run_$name.log"
  if ! grep -q "decoder_tb: PASS" "$build/run_$name.log"; then
    echo "decoder_run: $name: FAIL"
    failed=1
  fi
}

for size in $sizes; do
  echo "decoder_run: L=$size: writing vectors"
  python3 tb/unit/decoder_vectors.py --list-size "$size" --scale "$scale" --seed "$seed" \
    --output "$build/vectors_L$size.hex"

  # Build the bench; the tie cell comes from the kit's cell models
  echo "decoder_run: L=$size: building the bench"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -GLIST_SIZE="$size" --top-module decoder_tb -Mdir "$build/obj_L$size" \
    "${sources[@]}" "$cells" > "$build/build_L$size.log" 2>&1

  bench=$build/obj_L$size/Vdecoder_tb
  run "L$size" "$bench" +vectors="$build/vectors_L$size.hex" +verilator+seed+"$seed"
  run "L$size-reset" "$bench" +vectors="$build/vectors_L$size.hex" +verilator+seed+"$seed" +reset_every=3

  # Check the A1 tie rule through its kept net
  python3 tb/unit/decoder_vectors.py --list-size "$size" --scale 1 --seed "$seed" --tie-agree-first \
    --output "$build/vectors_L${size}_a1.hex"
  run "L$size-a1" "$bench" +vectors="$build/vectors_L${size}_a1.hex" +verilator+seed+"$seed" +tie_agree_first
done

if [ "$failed" -ne 0 ]; then
  echo "decoder_run: FAIL"
  exit 1
fi
echo "decoder_run: PASS"
