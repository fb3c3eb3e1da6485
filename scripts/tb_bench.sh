#!/usr/bin/env bash
# ==========================================================================
# tb_bench.sh
# Builds and runs the top-level testbench under Verilator
# ==========================================================================

# Usage: scripts/tb_bench.sh [plusargs entry ...]
# With no argument every run of design.json is made, three at a time.

set -euo pipefail
cd "$(dirname "$0")/.."

kit=${KIT:-/opt/orfs/flow/platforms/asap7}
out=build/tb/bench
period=0.94117
mkdir -p "$out/kit" "$out/logs"

# the sign-off list of runs unless runs are given
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# The kit models of these RAMs OR a write into the old word. Sign-off
# corrects that, and so does this run-time copy.
for ram in fakeram_256x64 fakeram_256x128; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/verilog/$ram.v" > "$out/kit/$ram.v"
done

# build
rtl=$(python3 scripts/flow_rtl_files.py rfe --rtl rtl)
start=$(date +%s)
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rfe_tb -Mdir "$out/obj" -o rfe_tb \
  $rtl models/*.sv "$out"/kit/*.v tests/unit/shard_icg_model.sv \
  tb/rfe_tb_pkg.sv tb/rfe_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"

# runs, three at a time
run_one() {
  local args="$1"
  local name
  name=$(echo "$args" | sed 's/+verilator+[^ ]*//g; s/^+//; s/ +/,/g; s/ //g')
  local log="$out/logs/$name.log"
  local begin
  begin=$(date +%s.%N)
  "$out/obj/rfe_tb" $args +period_ns=$period > "$log" 2>&1 || true
  local seconds
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  local verdict
  verdict=$(grep -v '^- ' "$log" | tail -1)
  printf "%-40s %6.1f s  %s\n" "$name" "$seconds" "$verdict"
  grep -h '^FIGURE' "$log" | sed 's/^/    /' || true
}
export -f run_one
export out period

total_start=$(date +%s.%N)
printf "%s\n" "${runs[@]}" | xargs -P 3 -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"
echo "all runs: $(echo "$(date +%s.%N) - $total_start" | bc) s wall, three at a time"

failed=$(grep -vc 'BENCH PASS$' <(grep -E '^[a-z]' "$out/summary.txt") || true)
if [ "$failed" != "0" ]; then
  echo "BENCH: $failed run(s) failed"
  exit 1
fi
echo "BENCH: every run passed"
