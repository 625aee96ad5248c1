#!/bin/bash
# Landing checks, in three groups side by side; prints one line per check and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/pending.sh

OUT=build/ci
RESULTS=$OUT/results.txt
mkdir -p "$OUT"
: > "$RESULTS"

# Threads of each group on the 15 cores: the flow and the checks on its layout at the project's
# 8, and the two benches with their mutants beside it.
export THREADS=8
TOP_BENCH_JOBS=4
TILE_BENCH_JOBS=3

# report NAME STATUS START [TEXT]: one line for a check, written at once so that the groups'
# lines never mix, with the tail of its log after a failure
report() {
  local name=$1 status=$2 start=$3 text=${4:-}
  local line
  if [ "$status" -eq 0 ]; then
    line="${text:-PASS  $name}  $((SECONDS - start)) s"
    echo PASS >> "$RESULTS"
  else
    line="${text:-FAIL  $name}  $((SECONDS - start)) s  (see $OUT/$name.log)"$'\n'
    line+=$(tail -n 20 "$OUT/$name.log" | sed 's/^/      /')
    echo FAIL >> "$RESULTS"
  fi
  printf '%s\n' "$line"
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$OUT/$name.log" 2>&1
  report "$name" $? $start
}

# a check whose miss may be listed in signoff/pending, under its own key
judged() {
  local name=$1 key=$2
  shift 2
  local start=$SECONDS
  "$@" > "$OUT/$name.log" 2>&1
  local status=$? verdict
  verdict=$(judge "$key" $status "$OUT/$name.log" "${key%_112g}")
  report "$name" $? $start "${verdict/$key/$name}"
}

# the top's bench, coverage and mutants, then the area report's self-test
top_bench() {
  step function-nneq signoff run signoff/nneq.toml --only lock,design,bench,coverage,mutants \
    -j $TOP_BENCH_JOBS --out "$OUT/function-nneq"

  # The self-test reads both synthesized netlists and the tile's abstract. The flow writes them in
  # its first few minutes, well before the mutants end, and a missing one fails the step.
  step area-report-selftest make area-report-selftest
}

# the tile's, through the top's bench, the four-state runs, the gate checks, the source rules, the
# power report's self-test on its committed sample, release 1.3's RTL against 1.1, the gating
# proofs from 1.3 on and the link monitor's count proof
tile_bench() {
  step function-nneq_tile signoff run signoff/nneq_tile.toml --only lock,design,bench,coverage,mutants \
    -j $TILE_BENCH_JOBS --out "$OUT/function-nneq_tile"
  step xcheck make xcheck
  step xcheck-112g make xcheck-112g
  step bench-extra make bench-extra
  step gate-checks make gate-checks
  step rtl-source-check make rtl-source-check-selftest
  step power-report-selftest make power-report-selftest
  step rtl-equivalence make rtl-equivalence
  step rtl-equivalence-selftest make rtl-equivalence-selftest
  step gating-proof make gating-proof
  step gating-proof-selftest make gating-proof-selftest
  step monitor-proof make monitor-proof
  step monitor-proof-selftest make monitor-proof-selftest
}

# the flow at full size, and the checks on what it placed and routed
layout() {
  step flow make all
  step early-nneq_tile make early-tile
  step early-nneq make early-top
  step floorplan make check-floorplan
  step floorplan-selftest make check-floorplan-selftest
  judged region-utilization top_utilization make region-utilization
  step region-utilization-selftest make region-utilization-selftest
  judged vt-share slvt_share make vt-share
  step vt-share-selftest make vt-share-selftest
  step signoff-selftest make signoff-selftest

  # unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies,
  # unrouted nets, router violations and negative slack, against signoff/pending
  for level in nneq_tile nneq; do
    step "layout-$level" signoff run signoff/$level.toml --only sdc,constrained,exceptions,slack,macros,grid,routing \
      -j "$THREADS" --out "$OUT/layout-$level"
  done

  # the last netlists against the RTL, and the scan chains
  step equivalence make equivalence
  step equivalence-selftest make equivalence-selftest
  step scan-shift make scan-shift
  step scan-shift-selftest make scan-shift-selftest

  # The 112G grade, built by make all above: its configurations and limits, the period of its
  # constraints, its checks before routing and on the layout, and its top's abstract against
  # release 1.2's.
  for level in nneq_tile_112g nneq_112g; do
    step "validate-$level" signoff validate signoff/$level.toml
  done
  step sdc-period-112g make sdc-period-check-selftest
  step early-112g make early-112g
  step floorplan-112g make check-floorplan-112g
  judged region-utilization-112g top_utilization_112g make region-utilization-112g
  judged vt-share-112g slvt_share_112g make vt-share-112g
  for level in nneq_tile_112g nneq_112g; do
    step "layout-$level" signoff run signoff/$level.toml --only sdc,constrained,exceptions,slack,macros,grid,routing \
      -j "$THREADS" --out "$OUT/layout-$level"
  done
  step equivalence-112g make equivalence-112g
  step scan-shift-112g make scan-shift-112g
  step handoff-both make handoff handoff-112g
  step lef-compare-112g make lef-compare-selftest
}

# The benches start with the flow, before it writes a final DEF that sign-off would read.
top_bench &
tile_bench &
layout &
wait

passed=$(grep -c '^PASS' "$RESULTS")
failed=$(grep -c '^FAIL' "$RESULTS")
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
