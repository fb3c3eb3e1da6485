#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Four-state simulation of rfe under Icarus
# ==========================================================================

# The run passes when no control output is unknown after reset. It is then
# repeated with XPROP_SKIP_RESET, which leaves the block unreset, and that
# run must fail, so that the check is seen to catch unknown outputs.

set -euo pipefail
cd "$(dirname "$0")/../.."

kit=${KIT:-/opt/orfs/flow/platforms/asap7}
out=build/tb/xprop
mkdir -p "$out"

# Icarus cannot parse the edge-sensitive paths in the specify blocks of the
# kit RAM models, so run-time copies leave them out. The copies also write
# the whole word, as sign-off corrects the kit's OR of old and new data.
for ram in fakeram_256x64 fakeram_256x128; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
    "$kit/verilog/$ram.v" > "$out/$ram.v"
done

rtl=$(python3 scripts/flow_rtl_files.py rfe --rtl rtl)
cells="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

run() {
  local name=$1
  shift
  iverilog -g2012 "$@" -s rfe_xprop_tb -o "$out/$name.vvp" $rtl models/*.sv \
    "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" "$cells" tests/xprop/rfe_xprop_tb.sv \
    > "$out/$name.compile.log" 2>&1 || { grep -v 'sorry: constant selects' "$out/$name.compile.log"; return 1; }
  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
  grep '^XPROP' "$out/$name.log" || true
}

run reset
grep -q '^XPROP PASS' "$out/reset.log" || { echo "xprop: FAIL"; exit 1; }

run skip_reset -DXPROP_SKIP_RESET
if grep -q '^XPROP PASS' "$out/skip_reset.log"; then
  echo "xprop: the run without reset passed, so the check catches nothing"
  exit 1
fi
echo "xprop: PASS (and the run without reset fails, as it must)"
