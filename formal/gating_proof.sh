#!/bin/bash
# Runs proofs of formal/ on a folder of RTL and prints one PASS or FAIL line for each.
#   formal/gating_proof.sh [--rtl DIR] [--work DIR] [--task TASK] [--expect pass|fail|induction-fail]
#                          [--at TEXT] PROOF...
# PROOF is the name of a .sby file in formal/, and --task runs one of its tasks alone. With --expect
# fail a proof passes only when the base case ends on a failed assertion with a counterexample trace.
# With --expect induction-fail it passes only when the base case passes and the induction step fails,
# on assertions whose source lines all hold TEXT. Anything else, such as a missing tool, an error,
# an undecided proof or a time-out, is a FAIL. Exit status 1 if any line is a FAIL.
set -uo pipefail
cd "$(dirname "$0")/.."

RTL=rtl
WORK=build/formal
EXPECT=pass
TASK=
AT=
PROOF_TIMEOUT_S=${PROOF_TIMEOUT_S:-900}
PROOFS=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    --expect) EXPECT=$2; shift 2 ;;
    --task) TASK=$2; shift 2 ;;
    --at) AT=$2; shift 2 ;;
    *) PROOFS+=("$1"); shift ;;
  esac
done

failed=0
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool not found"
    failed=1
  fi
done
for proof in "${PROOFS[@]}"; do
  if grep -q '^smtbmc z3' "formal/$proof.sby" 2> /dev/null && ! command -v z3 > /dev/null; then
    echo "FAIL tools: z3 not found"
    failed=1
  fi
done
[ ${#PROOFS[@]} -gt 0 ] || { echo "FAIL no proof named"; failed=1; }
[ "$EXPECT" != induction-fail ] || [ -n "$AT" ] || { echo "FAIL --expect induction-fail needs --at"; failed=1; }
[ -d "$RTL" ] || { echo "FAIL no RTL folder $RTL"; failed=1; }
[ $failed -eq 0 ] || exit 1

# Each task's exit status is written from inside the proof's folder, so the work folder is made
# absolute first.
mkdir -p "$WORK" && WORK=$(cd "$WORK" && pwd)

# Black boxes for the parts of the tile that the proofs cut out: each module's header up to its
# port list, so that the ports follow the RTL.
stub() {
  sed -n "1,/^);/p" "$1"
  echo "endmodule"
}

for proof in "${PROOFS[@]}"; do
  start=$SECONDS
  tree=$WORK/$proof
  if [ ! -f formal/$proof.sby ]; then
    echo "FAIL $proof: no formal/$proof.sby"
    failed=1
    continue
  fi
  rm -rf "$tree" && mkdir -p "$tree/rtl" "$tree/formal/stubs"
  cp "$RTL"/* "$tree/rtl/"
  cp -r formal/*.sv formal/*.sby formal/*.v formal/reference "$tree/formal/"
  stub "$tree/rtl/nneq_copy.v" > "$tree/formal/stubs/nneq_copy.v"
  stub "$tree/rtl/nneq_tile_resolve.v" > "$tree/formal/stubs/nneq_tile_resolve.v"
  stub "$tree/rtl/nneq_loader.v" > "$tree/formal/stubs/nneq_loader.v"
  stub "$tree/rtl/nneq_weight_store.v" > "$tree/formal/stubs/nneq_weight_store.v"
  stub "$tree/rtl/nneq_monitor_slice.v" > "$tree/formal/stubs/nneq_monitor_slice.v"
  tasks=$(awk '/^\[/ { section = $0; next } section == "[tasks]" && NF { print $1 }' formal/$proof.sby)
  if [ -n "$TASK" ]; then
    if ! grep -qx "$TASK" <<< "$tasks"; then
      echo "FAIL $proof: no task $TASK"
      failed=1
      continue
    fi
    tasks=$TASK
  fi

  # One call of the tool for each task, side by side: tasks of one call share a status database,
  # and a call with three tasks once hung after its last engine had ended.
  for task in ${tasks:-""}; do
    log=$tree/sby${task:+_$task}.log
    ( cd "$tree/formal" && timeout "$PROOF_TIMEOUT_S" sby -f -d ../run${task:+_$task} $proof.sby $task
      echo $? > "$log.rc" ) > "$log" 2>&1 &
  done
  wait
  seconds=$((SECONDS - start))
  counterexamples=0
  errors=0
  unproven=0
  for task in ${tasks:-""}; do
    name=$proof${task:+ $task}
    run=$tree/run${task:+_$task}
    log=$tree/sby${task:+_$task}.log
    rc=$(cat "$log.rc" 2>/dev/null || echo none)
    status=$(awk 'NR == 1 { print $1 }' "$run/status" 2>/dev/null)
    [ "$rc" = 124 ] && status=TIMEOUT
    mode=$(awk '$1 == "mode" { print $2 } $2 == "mode" && $1 == "'"$task"':" { print $3 }' formal/$proof.sby | tail -n 1)
    if [ "$status" = PASS ]; then
      if [ "$mode" = cover ]; then
        detail="every cover reached"
      elif grep -q 'successful proof by k-induction' "$run/logfile.txt"; then
        detail="proved by k-induction"
      else
        status=UNDECIDED
      fi
    fi
    trace=$(ls "$run"/engine_0/trace*.vcd 2>/dev/null | head -n 1)
    assert=$(grep -m 1 'basecase: .*Assert failed' "$run/logfile.txt" 2>/dev/null | sed 's/.*Assert failed in //')
    # assertions that failed the induction step, as FILE:LINE, and those not on a line with TEXT
    induction=$(sed -n 's/.*induction: .*Assert failed in [^:]*: \([^:]*\):\([0-9]*\)\..*/\1:\2/p' \
      "$run/logfile.txt" 2>/dev/null | sort -u)
    elsewhere=0
    for place in $induction; do
      grep -qF -- "$AT" <<< "$(sed -n "${place#*:}p" "$tree/formal/${place%%:*}")" || elsewhere=$((elsewhere + 1))
    done
    if [ "$status" = FAIL ] && [ -n "$trace" ] && [ -n "$assert" ]; then
      counterexamples=$((counterexamples + 1))
    elif [ "$status" = UNKNOWN ] && [ -n "$induction" ] && [ $elsewhere -eq 0 ] \
         && grep -q 'returned pass for basecase' "$run/logfile.txt"; then
      unproven=$((unproven + 1))
    elif [ "$status" != PASS ] && [ "$status" != FAIL ]; then
      errors=$((errors + 1))
    fi

    if [ "$EXPECT" = pass ]; then
      if [ "$status" = PASS ]; then
        echo "PASS $name: $detail, $seconds s"
      else
        echo "FAIL $name: ${status:-no status}, exit $rc, $seconds s (see $log)"
        failed=1
      fi
    elif [ "$status" = FAIL ] && [ -n "$assert" ]; then
      echo "note $name: counterexample, $assert, $trace"
    elif [ "$status" = UNKNOWN ] && [ -n "$induction" ]; then
      echo "note $name: base case passed, induction failed at" $induction "($elsewhere without '$AT')"
    else
      echo "note $name: ${status:-no status}"
    fi
  done
  if [ "$EXPECT" = induction-fail ]; then
    if [ $unproven -gt 0 ] && [ $counterexamples -eq 0 ] && [ $errors -eq 0 ]; then
      echo "PASS $proof fails as it must, in the induction step on '$AT', $seconds s"
    else
      echo "FAIL $proof: expected a failed induction on '$AT' and nothing else, got $unproven such tasks, $counterexamples counterexamples and $errors errors, $seconds s (see $tree/sby*.log)"
      failed=1
    fi
  elif [ "$EXPECT" = fail ]; then
    if [ $counterexamples -gt 0 ] && [ $errors -eq 0 ] && [ $unproven -eq 0 ]; then
      echo "PASS $proof fails as it must, with a counterexample, $seconds s"
    else
      echo "FAIL $proof: expected a counterexample and no error, got $counterexamples counterexamples, $errors errors and $unproven failed inductions, $seconds s (see $tree/sby*.log)"
      failed=1
    fi
  fi
done
exit $failed
