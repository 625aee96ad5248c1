#!/bin/bash
# Whole sign-off: the levels of both grades rebuilt to GDS, a recorded sign-off run of each, then the
# own checks of each grade
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/pending.sh

MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
THREADS=${THREADS:-8}
BUILD=${BUILD:-build}
SIGNOFF_BUILD=${SIGNOFF_BUILD:-$MAKE --no-print-directory all}
SIGNOFF_CHECKS=${SIGNOFF_CHECKS:-flat_timing scan_shift xcheck equivalence check_floorplan slvt_share top_utilization \
  flat_timing_112g scan_shift_112g xcheck_112g equivalence_112g check_floorplan_112g slvt_share_112g \
  top_utilization_112g sdc_period_112g lef_compare_112g handoff handoff_112g}
OUT=${SIGNOFF_OUT:-$BUILD/signoff}
LOGS=$OUT/logs
LEVELS=${SIGNOFF_LEVELS:-nneq_tile nneq nneq_tile_112g nneq_112g}

mkdir -p "$LOGS"
lines=()
failed=0

finish() {
  local status="make signoff: PASS" line
  for line in "${lines[@]}"; do
    if [[ $line == OPEN* ]]; then
      status="make signoff: OPEN, every miss is listed in $PENDING"
    fi
  done
  if [ "$failed" -gt 0 ]; then
    status="make signoff: FAIL, $failed of ${#lines[@]} failed"
  fi
  echo
  printf '%s\n' "${lines[@]}" "$status" | tee "$OUT/summary.txt"
  [ "$failed" -eq 0 ]
  exit
}

record() {
  lines+=("$1")
  echo "$1"
}

# layout of every level to GDS

echo "build: $SIGNOFF_BUILD"
start=$SECONDS
if ! $SIGNOFF_BUILD > "$LOGS/build.log" 2>&1; then
  tail -n 20 "$LOGS/build.log"
  failed=$((failed + 1))
  record "FAIL  build (see $LOGS/build.log)"
  finish
fi
for level in $LEVELS; do
  if [ ! "$BUILD/$level/final.gds" -nt "$BUILD/$level/final.def" ]; then
    failed=$((failed + 1))
    record "FAIL  build: $BUILD/$level/final.gds is missing or older than its final.def"
  fi
done
[ "$failed" -eq 0 ] || finish
echo "build: $((SECONDS - start)) s"

# sign-off of each level, tile first

for level in $LEVELS; do
  start=$SECONDS
  $SIGNOFF run "signoff/$level.toml" --record -j "$THREADS" > "$LOGS/$level.log" 2>&1
  status=$?
  verdict=$(grep '^SIGNOFF ' "$LOGS/$level.log" | tail -n 1 | awk '{ print $2 }')
  case "$verdict:$status" in
    PASS:0)
      record "PASS  $level  $((SECONDS - start)) s" ;;
    OPEN:0)
      keys=$(awk -v level="$level" 'index($1, level ":") == 1 { print $1 }' "$PENDING" | paste -sd ' ')
      record "OPEN  $level  pending: ${keys:-none under $level}  $((SECONDS - start)) s" ;;
    *)
      failed=$((failed + 1))
      record "FAIL  $level  SIGNOFF ${verdict:-without a verdict}, exit $status  $((SECONDS - start)) s" ;;
  esac
done

# own checks, each under a key of the pending list

# Flat timing only reports, so its closing count of negative slacks is judged here.
flat_timing() {
  local grade=${1:-}
  "$MAKE" --no-print-directory "nneq$grade-flat-timing" || return 1
  grep -Eq '^flat timing: [1-9][0-9]* paths, 0 with negative slack$' "$LOGS/flat_timing$grade.log"
}

# Both grades' abstracts of the top against release 1.2's, from the views of both grades.
# It builds both grades' hand-off views, which the hand-off checks after it read.
lef_compare() {
  "$MAKE" --no-print-directory handoff handoff-112g && "$MAKE" --no-print-directory lef-compare
}

for key in $SIGNOFF_CHECKS; do
  # a key of the 112G grade is the check's name and the grade's suffix
  name=${key%_112g}
  grade=${key#"$name"}
  case $name in
    flat_timing) command="flat_timing $grade" ;;
    scan_shift) command="$MAKE --no-print-directory scan-shift${grade:+-112g}" ;;
    xcheck) command="$MAKE --no-print-directory xcheck${grade:+-112g}" ;;
    equivalence) command="$MAKE --no-print-directory equivalence${grade:+-112g}" ;;
    check_floorplan) command="$MAKE --no-print-directory check-floorplan${grade:+-112g}" ;;
    slvt_share) command="$MAKE --no-print-directory vt-share${grade:+-112g}" ;;
    top_utilization) command="$MAKE --no-print-directory region-utilization${grade:+-112g}" ;;
    sdc_period) command="$MAKE --no-print-directory sdc-period-check" ;;
    lef_compare) command=lef_compare ;;
    handoff) command="$MAKE --no-print-directory handoff-check${grade:+-112g}" ;;
    *) failed=$((failed + 1)); record "FAIL  $key: no such check"; continue ;;
  esac
  start=$SECONDS
  $command > "$LOGS/$key.log" 2>&1
  status=$?
  line=$(judge "$key" "$status" "$LOGS/$key.log" "$name") || failed=$((failed + 1))
  record "$line  $((SECONDS - start)) s"
done

finish
