#!/bin/sh
# ==========================================================================
# top_run.sh
# Runs the top-level unit tests under Icarus
# ==========================================================================

set -e
cd "$(dirname "$0")/../.."
out=build/rtl_top
mkdir -p $out

# Icarus notes that it makes some always_comb blocks sensitive to whole
# vectors, which changes no result, so those lines are kept out of the log.

# APB bridge and core registers
rm -f $out/top_apb_tb.vvp
iverilog -g2012 -o $out/top_apb_tb.vvp \
  rtl/rfe_pkg.sv rtl/rfe_sync.sv rtl/rfe_reset_sync.sv rtl/rfe_reset_ctrl.sv \
  rtl/rfe_apb.sv rtl/rfe_counter.sv rtl/rfe_core_regs.sv tests/unit/top_apb_tb.sv \
  2> $out/top_apb_tb.compile.log || { cat $out/top_apb_tb.compile.log; exit 1; }
grep -v "sorry: constant selects" $out/top_apb_tb.compile.log || true
vvp -n $out/top_apb_tb.vvp | tee $out/top_apb_tb.log
grep -q "TOP APB PASS" $out/top_apb_tb.log

# posting router
rm -f $out/top_router_tb.vvp
iverilog -g2012 -o $out/top_router_tb.vvp \
  rtl/rfe_pkg.sv rtl/rfe_arbiter.sv rtl/rfe_router.sv tests/unit/top_router_tb.sv \
  2> $out/top_router_tb.compile.log || { cat $out/top_router_tb.compile.log; exit 1; }
grep -v "sorry: constant selects" $out/top_router_tb.compile.log || true
vvp -n $out/top_router_tb.vvp | tee $out/top_router_tb.log
grep -q "TOP ROUTER PASS" $out/top_router_tb.log
