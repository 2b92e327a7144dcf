#!/usr/bin/env bash
# function checks, the bench selftest and the selftest of the RTL checks beside the flow through placement of both
# configurations, then the checks on the placed designs
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p $out
rm -f $out/*.seconds
passed=0
failed=0
declare -A pids

# Placement gets 8 threads, the function checks 4 and the bench selftest 3, so that the three fit 15 cores. Placement
# sets the length of a run, and the others end well inside it. The RTL selftest needs one thread for a few seconds, and
# the ECO route case two threads for about three minutes.
FLOW_THREADS=${FLOW_THREADS:-8}
FUNCTION_CORES=${FUNCTION_CORES:-4}
BENCH_SELFTEST_JOBS=${BENCH_SELFTEST_JOBS:-3}
export BENCH_SELFTEST_JOBS

record() {
  local seconds
  seconds=$(cat $out/$1.seconds 2>/dev/null || echo "?")
  if [ "$2" -eq 0 ]; then
    echo "PASS $1 ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (exit $2, $seconds s, log $out/$1.log)"
    tail -25 $out/$1.log
    failed=$((failed + 1))
  fi
}

# $1 the step's name, then its command, run in the background
start() {
  local name=$1
  shift
  (
    begin=$SECONDS
    "$@" > $out/$name.log 2>&1
    status=$?
    echo $((SECONDS - begin)) > $out/$name.seconds
    exit $status
  ) &
  pids[$name]=$!
}

finish() {
  local status
  wait "${pids[$1]}"
  status=$?
  record "$1" $status
  return $status
}

# a step that needs the placed design fails without running when placement failed
not_run() {
  echo "not run: placement failed" > $out/$1.log
  echo 0 > $out/$1.seconds
  record "$1" 1
}

# make function's command, with its cores set
start function signoff run signoff/ccp.toml -j "$FUNCTION_CORES" --only lock,design,bench,coverage,mutants \
  --out build/signoff/function
start bench-selftest make bench-selftest
start checks-selftest-rtl make checks-selftest-rtl
start place make place FLOW_THREADS="$FLOW_THREADS"
start place-compact make VARIANT=compact place FLOW_THREADS="$FLOW_THREADS"
start eco-route-case make eco-route-case
finish checks-selftest-rtl
finish eco-route-case
finish place
place_status=$?
finish place-compact
compact_status=$?

# The placed design is only read from here on, and each step writes to a folder of its own. The selftests of the own
# checks are independent of one another. The two scan shift simulations take longest, on one thread each, and three
# more jobs of two threads end the other selftests well inside them. The derivative's floorplan and scan check runs on
# its own placement beside them.
if [ $compact_status -eq 0 ]; then
  start floorplan-compact make VARIANT=compact floorplan-check FLOW_THREADS=2
  start floorplan-bad-compact make VARIANT=compact floorplan-check-bad FLOW_THREADS=2
fi
if [ $place_status -eq 0 ]; then
  start early make early
  start floorplan make floorplan-check FLOW_THREADS=2
  start floorplan-bad make floorplan-check-bad FLOW_THREADS=2
  start checks-selftest make -j 5 -O checks-selftest-placed
  finish early
  finish floorplan
  finish floorplan-bad
  finish checks-selftest
else
  for name in early floorplan floorplan-bad checks-selftest; do
    not_run $name
  done
fi
if [ $compact_status -eq 0 ]; then
  finish floorplan-compact
  finish floorplan-bad-compact
else
  not_run floorplan-compact
  not_run floorplan-bad-compact
fi

finish bench-selftest
finish function
grep -E "^SIGNOFF" $out/function.log $out/early.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
