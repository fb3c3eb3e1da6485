#!/usr/bin/env bash
# ==========================================================================
# tb_test.sh
# Builds and runs the latency and sweep-loss tests
# ==========================================================================

# Usage: scripts/tb_test.sh latency|sweep_loss ...

set -euo pipefail
cd "$(dirname "$0")/.."

kit=${KIT:-/opt/orfs/flow/platforms/asap7}
out=build/tb/tests
mkdir -p "$out/kit"

# The kit models of these RAMs OR a write into the old word. Sign-off
# corrects that, and so does this run-time copy.
for ram in fakeram_256x64 fakeram_256x128; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/verilog/$ram.v" > "$out/kit/$ram.v"
done
rtl=$(python3 scripts/flow_rtl_files.py rfe --rtl rtl)

status=0
for name in "$@"; do
  top=${name}_tb
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/$name" -o "$top" \
    $rtl models/*.sv "$out"/kit/*.v tests/unit/shard_icg_model.sv \
    tb/rfe_tb_pkg.sv "tests/$top.sv" > "$out/$name.build.log" 2>&1 \
    || { tail -30 "$out/$name.build.log"; exit 1; }
  "$out/$name/$top" > "$out/$name.log" 2>&1 || true
  grep -v '^- ' "$out/$name.log"
  if ! grep -q "^$(echo "$name" | tr a-z_ A-Z\ ) PASS" "$out/$name.log"; then
    echo "$name: FAIL"
    status=1
  fi
done
exit $status
