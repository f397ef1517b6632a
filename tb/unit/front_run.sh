#!/bin/sh
# Front-end unit tests: vectors from the model, then one simulator run per test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/front_unit"
tests="${*:-combine status hold reset clipped race}"
cd "$root"

echo "front_run: writing vectors"
python3 tb/unit/front_vectors.py --out "$build/vectors" $tests

echo "front_run: building the testbench"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module front_tb \
  --Mdir "$build/obj" -o front_tb \
  rtl/pbch_pkg.sv rtl/models/fakeregfile_128x64.sv rtl/pbch_regfile_128x64.sv \
  rtl/pbch_input.sv rtl/pbch_mask.sv rtl/pbch_combiner.sv tb/unit/front_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

failed=0
for test in $tests; do
  echo "front_run: running $test"
  if ! "$build/obj/front_tb" +test="$test" +vectors="$build/vectors" > "$build/$test.log" 2>&1; then
    failed=1
  fi
  grep -E "passed|FAIL|Error" "$build/$test.log" | head -20
  grep -q " passed, 0 failed" "$build/$test.log" || failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "front_run: FAILED"
  exit 1
fi
echo "front_run: all tests passed"
