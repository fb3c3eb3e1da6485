#!/usr/bin/env bash
# ==========================================================================
# ci.sh
# Continuous integration jobs, run side by side
# ==========================================================================

# Usage: scripts/ci.sh [THREADS]
# Four jobs share the machine: sign-off of the RTL and bench at each level
# (coverage and mutants included), the partition through placement with its gate,
# floorplan check and early sign-off on views written from placement, and the own tests with the top's
# synthesis and early sign-off. Any failing job fails the run.

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${1:-8}
jobs=$(( threads / 2 > 0 ? threads / 2 : 1 ))
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# sign-off of RTL and bench
signoff_job() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$jobs" \
    --out "build/signoff/ci.$level"
}

# partition flow through placement
partition_job() {
  make LEVEL=rfe_shard THREADS="$jobs" ABSTRACT_FROM=5_place place abstract \
    && make LEVEL=rfe_shard THREADS="$jobs" gate gate_test check \
    && signoff run signoff/rfe_shard.toml --early build/rfe_shard/5_place.odb \
         --out build/signoff/ci.rfe_shard.early
}

# own tests, then the top's synthesis and early sign-off
test_job() {
  make test \
    && make LEVEL=rfe synth \
    && wait_for partition \
    && signoff run signoff/rfe.toml --early build/rfe/1_synth.v --out build/signoff/ci.rfe.early
}

# the top's early run reads the partition's abstract
wait_for() {
  while [ ! -f "$logs/$1.rc" ]; do
    sleep 10
  done
  [ "$(cat "$logs/$1.rc")" = 0 ]
}

run() {
  local name=$1
  shift
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.rc" ) &
}

run signoff_rfe signoff_job rfe
run signoff_rfe_shard signoff_job rfe_shard
run partition partition_job
run tests test_job
wait

status=0
for name in signoff_rfe signoff_rfe_shard partition tests; do
  rc=$(cat "$logs/$name.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ]; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $rc), last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log"
    status=1
  fi
  grep -E '^(PASS|FAIL|SIGNOFF|  +note: survivor)' "$logs/$name.log" | sed 's/^/    /'
done
exit $status
