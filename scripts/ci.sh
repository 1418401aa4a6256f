#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
signoff=${SIGNOFF:-signoff}
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log
steps=12
passed=0
failed=0
run=0
ci_start=$SECONDS

minutes() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

closing() {
  local left=$((steps - run))
  echo "CI took $(minutes $((SECONDS - ci_start))), logs in $log_dir"
  if [ "$left" -gt 0 ]; then
    echo "CI: $passed passed, $failed failed, $left skipped"
  else
    echo "CI: $passed passed, $failed failed"
  fi
}

# the function checks run beside the flow from the start, in a process group of their own
function_log=$log_dir/04_signoff_function.log
function_start=$SECONDS
setsid "$signoff" run signoff/osrad.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/function -j 4 \
  > "$function_log" 2>&1 < /dev/null &
function_pid=$!
function_done=0
trap '[ "$function_done" = 1 ] || kill -- -"$function_pid" 2> /dev/null' EXIT
trap 'exit 1' INT TERM
echo "step 4: sign-off function checks, started in the background"

# a run passes when the command exits 0 with its partial verdict; a failed check ends it
function_result() {
  wait "$function_pid"
  local status=$?
  function_done=1
  run=$((run + 1))
  local seconds=$((SECONDS - function_start))
  local verdict
  verdict=$(tail -n 1 "$function_log")
  if [ "$status" -eq 0 ] && [[ $verdict == "SIGNOFF PARTIAL"* ]]; then
    passed=$((passed + 1))
    echo "step 4: sign-off function checks passed in $(minutes "$seconds") ($verdict)"
    return 0
  fi
  failed=$((failed + 1))
  grep -E '^(FAIL|ERROR) |^ +(fail|error|open) ' "$function_log" | head -n 40
  echo "step 4: sign-off function checks FAILED in $(minutes "$seconds") (exit $status, $verdict), log $function_log"
  return 1
}

stop() {
  if [ "$function_done" = 0 ]; then
    if kill -0 "$function_pid" 2> /dev/null; then
      kill -- -"$function_pid" 2> /dev/null
      wait "$function_pid" 2> /dev/null
      function_done=1
      echo "step 4: sign-off function checks stopped, not judged"
    else
      function_result
    fi
  fi
  closing
  exit 1
}

step() {
  local number=$1
  local name=$2
  shift 2
  local log
  log=$log_dir/$(printf '%02d' "$number")_$(echo "$name" | tr -c 'a-z0-9\n' _).log
  local begin=$SECONDS
  echo "step $number: $name"
  "$@" > "$log" 2>&1 < /dev/null
  local status=$?
  run=$((run + 1))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "step $number: $name passed in $(minutes $((SECONDS - begin)))"
  else
    failed=$((failed + 1))
    tail -n 30 "$log"
    echo "step $number: $name FAILED in $(minutes $((SECONDS - begin))) (exit $status), log $log"
    stop
  fi

  # a failure in the background ends the run as soon as it is seen
  if [ "$function_done" = 0 ] && ! kill -0 "$function_pid" 2> /dev/null; then
    function_result || stop
  fi
}

# a rule that fails while signoff/pending lists it by name is an open miss, and a listed rule that passes
# fails until its row goes
listed_rule() {
  local rule=$1
  local row
  row=$(grep "^$rule " signoff/pending)
  if make "$rule"; then
    if [ -n "$row" ]; then
      echo "$rule passes, so its row in signoff/pending must go"
      return 1
    fi
  elif [ -n "$row" ]; then
    echo "open: $row"
  else
    return 1
  fi
}

unit_and_one_stage() {
  make unit && listed_rule bench-one-stage
}

step 1 "model self-test" make model-test
step 2 "test cases against the model" make cases-check
step 3 "unit testbenches and the one-stage bench run" unit_and_one_stage
step 5 "synthesis" make synth
step 6 "equivalence of the synthesized netlist" make equiv
step 7 "layout through the clock tree, floorplan check and channel bound" make place check-floorplan channels
step 8 "sign-off early checks on the placed design" \
  "$signoff" run signoff/osrad.toml --early build/osrad/pnr/6_place.def --out build/signoff-ci/early
step 9 "layout through detailed routing, and its global route" make route route-log
step 10 "flow gate" make flow-gate
step 11 "equivalence of the routed netlist" make equiv-routed
step 12 "scan shift simulation" make scan-shift
step 13 "revision B patches: synthesis and equivalence of each change" make eco1-equiv revb-equiv

if [ "$function_done" = 0 ]; then
  echo "step 4: waiting for the sign-off function checks"
  function_result || stop
fi
closing
