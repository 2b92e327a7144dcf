#!/usr/bin/env bash
# flow/eco_route.tcl on a case made from the flow's own asap7 gcd (tests/cases/eco_route/stub_beside_kept_wire.tcl):
# the route of the changed nets over the kept wires (ECO_ROUTE_SCOPE changed) must end with no marker of the router's
# rules over the whole die. With 'bad', the script runs with its check of the whole die replaced by an empty report,
# and the case must then fail.
set -euo pipefail
mode=${1:-good}
threads=${ECO_CASE_THREADS:-2}
root=$PWD
work=$root/build/eco_case
gcd=$FLOW_HOME/designs/asap7/gcd/config.mk
orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$gcd" NUM_CORES="$threads" "$@"
}
markers() {
  CASE_IN=$1 CASE_REPORT=$2 openroad -no_init -exit -threads "$threads" tests/cases/eco_route/check_drc.tcl \
    < /dev/null > "$2.log" 2>&1
  [ -f "$2" ] || { echo "FAIL: no report from the check of $1"; exit 1; }
  grep -c '^violation type:' "$2" || true
}

mkdir -p "$work"
routed=$work/gcd/results/asap7/gcd/base/5_route.odb
if [ ! -f "$routed" ]; then
  orfs WORK_HOME="$work/gcd" route > "$work/gcd.log" 2>&1 || { echo "FAIL: the gcd flow stopped, see $work/gcd.log"; exit 1; }
fi

case_home=$work/$mode
results=$case_home/results/asap7/gcd/base
rm -rf "$case_home"
mkdir -p "$results"
cp "$work/gcd/results/asap7/gcd/base/5_1_grt.sdc" "$results/"
CASE_IN=$routed CASE_DIR=$results openroad -no_init -exit tests/cases/eco_route/stub_beside_kept_wire.tcl \
  < /dev/null > "$case_home/case.log" 2>&1 || { echo "FAIL: the case was not written, see $case_home/case.log"; exit 1; }
grep '^case:' "$case_home/case.log"

# the case must hold a marker on the stub before the ECO route
before=$(markers "$results/5_4_eco_repaired.odb" "$case_home/before.rpt")
grep -q 'net:eco_test_stub' "$case_home/before.rpt" || { echo "FAIL: no marker on the stub before the route"; exit 1; }
echo "before the route: $before markers"

script=$root/flow/eco_route.tcl
if [ "$mode" = bad ]; then
  script=$case_home/eco_route_bad.tcl
  sed 's/^\( *\)drt::check_drc -output_file \$check_report$/\1close [open $check_report w]/' \
    "$root/flow/eco_route.tcl" > "$script"
  ! cmp -s "$script" "$root/flow/eco_route.tcl" || { echo "FAIL: the bad copy equals the script"; exit 1; }
fi
orfs WORK_HOME="$case_home" ECO_ROUTE_SCOPE=changed run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_5_eco_route > "$case_home/route.log" 2>&1 \
  || { echo "FAIL: the ECO route stopped, see $case_home/route.log"; exit 1; }
grep '^eco' "$case_home/logs/asap7/gcd/base/5_5_eco_route.log"

after=$(markers "$results/5_4_eco.odb" "$case_home/after.rpt")
echo "after the route: $after markers"
if [ "$after" -ne 0 ]; then
  echo "FAIL: $after markers of the router's rules after the ECO route"
  exit 1
fi
echo "PASS: no marker after the ECO route"
