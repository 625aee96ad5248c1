#!/bin/bash
# Landing checks, in order; prints one line per check and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s  (see $OUT/$name.log)"
    tail -n 20 "$OUT/$name.log" | sed 's/^/      /'
  fi
}

# the bench and its mutants
step function-nneq signoff run signoff/nneq.toml --only lock,design,bench,coverage,mutants --out "$OUT/function-nneq"
step function-nneq_tile signoff run signoff/nneq_tile.toml --only lock,design,bench,coverage --out "$OUT/function-nneq_tile"
step xcheck make xcheck

# the flow at full size, and the checks on what it placed
step flow make all
step early-nneq_tile make early-tile
step early-nneq make early-top
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest

# routed layouts: unconstrained endpoints, unmatched constraints, illegal macros, unconnected
# supplies, unrouted nets, router violations and negative slack, against signoff/pending
for level in nneq_tile nneq; do
  step "layout-$level" signoff run signoff/$level.toml --only sdc,constrained,exceptions,slack,macros,grid,routing --out "$OUT/layout-$level"
done

# the last netlists against the RTL, and the scan chains
step eqcheck make eqcheck
step eqcheck-selftest make eqcheck-selftest
step scan-shift make scan-shift
step scan-shift-selftest make scan-shift-selftest

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
