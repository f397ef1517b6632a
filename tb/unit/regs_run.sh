#!/bin/sh
# Register block unit test, one simulator run per seed
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/regs_unit"
seeds="${*:-1 2 3}"
mkdir -p "$build"
cd "$root"

cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

echo "regs_run: building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module regs_tb \
  --Mdir "$build/obj_regs" -o regs_tb \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  rtl/pbch_pkg.sv rtl/pbch_bit_sync.sv rtl/pbch_reset_sync.sv \
  rtl/pbch_regs_port.sv rtl/pbch_regs.sv tb/unit/regs_tb.sv > "$build/regs_build.log" 2>&1 \
  || { tail -40 "$build/regs_build.log"; exit 1; }

failed=0
for seed in $seeds; do
  echo "regs_run: running seed $seed"
  "$build/obj_regs/regs_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$build/regs_seed_$seed.log" 2>&1 || true
  grep -E "ERROR|outcomes|met a core" "$build/regs_seed_$seed.log" | head -20
  tail -n 20 "$build/regs_seed_$seed.log" | grep -q "^BENCH PASS" || failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "regs_run: FAILED"
  exit 1
fi
echo "regs_run: all seeds passed"
