#!/bin/sh
# Result queue unit test, one simulator run per seed
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/regs_unit"
seeds="${*:-1 2 3}"
mkdir -p "$build"
cd "$root"

echo "results_run: building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module results_tb \
  --Mdir "$build/obj_results" -o results_tb \
  rtl/pbch_pkg.sv rtl/pbch_results.sv tb/unit/results_tb.sv > "$build/results_build.log" 2>&1 \
  || { tail -40 "$build/results_build.log"; exit 1; }

failed=0
for seed in $seeds; do
  echo "results_run: running seed $seed"
  "$build/obj_results/results_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$build/results_seed_$seed.log" 2>&1 || true
  grep -E "ERROR|results in" "$build/results_seed_$seed.log" | head -20
  tail -n 20 "$build/results_seed_$seed.log" | grep -q "^BENCH PASS" || failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "results_run: FAILED"
  exit 1
fi
echo "results_run: all seeds passed"
