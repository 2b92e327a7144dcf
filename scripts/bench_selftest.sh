#!/usr/bin/env bash
# The directed bench tests must pass on the sources and fail on copies with a known fault: the compack tests, busy and
# idle port, with CompAck sent ahead of the install, the stray test with CompDBIDResp taken as a grant, and the tests of
# the fabric restart, the slow fabric's reset pairs, orphaned fills, SC-granted store replays, copy-backs beside a data
# snoop, snoops that find few credits, a copy-back held for a snoop that waits for it, and snoops sampled while a sender
# waits, each against the fault that it was written for. Every build also carries the gate checks
# (tb/ccp_gate_checks.sv), which read the clock enables, tag macro pins and fabric request registers inside the design
# and so stay out of the sign-off bench. They must pass in all twelve runs on the sources and fail on copies whose
# gates, tag macros or request registers break the plan's rules while the ports stay the same.
set -eu
cd "$(dirname "$0")/.."
work=${BENCH_SELFTEST_WORK:-build/bench-selftest}
jobs=${BENCH_SELFTEST_JOBS:-4}
rm -rf "$work"
mkdir -p "$work"
python3 scripts/cell_models.py --cells ICGx2_ASAP7_75t_L AO22x2_ASAP7_75t_L -o "$work/cells.v" > "$work/cells.log" 2>&1
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# faulty copies of the sources
# $1 the copy's name, $2 its patch
make_copy() {
  mkdir -p "$work/$1"
  cp -r rtl "$work/$1/"
  patch -p1 -d "$work/$1" < "$2" > "$work/$1.patch.log"
}

# $1 the source root, $2 the build's name
build() {
  local sources
  sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$1")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/$2" --top-module ccp_tb -o bench -j "$jobs" \
    "$work/cells.v" macros/*.v $sources $bench_files tb/ccp_gate_checks.sv > "$work/$2.build.log" 2>&1 \
    || { echo "bench selftest: the $2 build failed (log $work/$2.build.log)"; exit 1; }
}

# $1 the build's name, $2 the test, then further plusargs
run() {
  local name=$1 test=$2
  shift 2
  "$work/$name/bench" "+test=$test" "$@" +period_ns=1.176 > "$work/$name.$test.log" 2>&1 || true
  echo "$name, test=$test${*:+ $*}: $(grep -E '^BENCH (PASS|FAIL)' "$work/$name.$test.log" | tail -n 1)"
}

# $1 the build's name, $2 the test, then further plusargs
expect_pass() {
  run "$@"
  grep -q '^BENCH PASS' "$work/$1.$2.log" || { echo "bench selftest: test=$2 fails on the sources"; exit 1; }
}

# $1 the build's name, $2 the test, $3 a pattern of the failure that the fault must show
expect_fail() {
  run "$1" "$2"
  if grep -q '^BENCH PASS' "$work/$1.$2.log"; then
    echo "bench selftest: test=$2 passed on the $1 copy"
    exit 1
  fi
  grep -q -E "$3" "$work/$1.$2.log" || { echo "bench selftest: test=$2 failed on the $1 copy for another reason"; exit 1; }
}

# copy name and patch
copies="early:compack_early ownership:compdbid_ownership link_wake:mesh_link_wake credit_wake:mesh_credit_wake
  sf_force:sf_gate_force tag_enable:cache_tag_enable walk_rewrite:tag_walk_rewrite restart_skip:fabric_restart_skip
  stop_stale:reset_stop_stale orphan_late:orphan_late sc_merge:sc_store_merge beat_wait:copyback_beat_wait
  slot_load:request_slot_load credit_hold:snoop_credit_hold reserve_lapse:snoop_reserve_lapse
  reserve_wait:snoop_reserve_wait"
build . sources
for copy in $copies; do
  make_copy "${copy%%:*}" "tests/cases/bench/${copy#*:}.patch"
  build "$work/${copy%%:*}" "${copy%%:*}"
done

expect_pass sources compack
expect_pass sources compack_idle
expect_pass sources stray
expect_fail early compack 'busy port, .*answered SnpResp I, expected SnpResp SC'
expect_fail early compack_idle 'idle port, fills answered together: .*answered SnpResp I, expected SnpResp'
expect_fail ownership stray 'CompDBIDResp to CleanUnique behind .* completed, though the home never made the line unique'

# the twelve runs with the gate checks, which must have judged the port at rest
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$work/plusargs"
while read -r test extra; do
  expect_pass sources "${test#+test=}" $extra
  grep -q '^gate checks: ' "$work/sources.${test#+test=}.log" \
    || { echo "bench selftest: the gate checks did not run in $test"; exit 1; }
done < "$work/plusargs"
rest=$(sed -n 's/^gate checks: \([0-9]*\) rest points.*/\1/p' "$work"/sources.*.log | awk '{ total += $1 } END { print total + 0 }')
[ "$rest" -gt 0 ] || { echo "bench selftest: the gate checks judged no rest point"; exit 1; }
echo "gate checks: $rest rest points judged on the sources"

expect_fail link_wake latency 'port at rest: the mesh gate enable is 1 with its GATE_FORCE bit 0'
expect_fail credit_wake credits 'mesh flit or credit taken while the mesh gate stays closed at the next edge'
expect_fail sf_force config 'port at rest: the sf gate enable is 0 with its GATE_FORCE bit 1'
expect_fail tag_enable latency 'tag macro of cache way 1 read with no lookup in C1'
expect_fail walk_rewrite latency 'tag macro of .* written outside the tag walk and C4'
expect_fail restart_skip fabric_restart 'accepted after the restart, got no response'
expect_fail stop_stale slow_fabric_resets 'no code 1 word has followed it'
expect_fail orphan_late orphan_fill 'so a fabric copy was recorded'
expect_fail sc_merge replay_shared 'store completed while the home records the port as SC'
expect_fail beat_wait snoop_copyback 'answered SnpRespData after 8 core_clk cycles'
expect_fail slot_load fabric 'fabric_head_q loaded from the request FIFO without a pushed word'
expect_fail credit_hold snoop_credits 'with 2 txdat credits held at edge 0; a copy-back that started later'
expect_fail reserve_lapse snoop_credit_stop 'snoop_credit_stop: the port stopped'
expect_fail reserve_wait snoop_credit_late 'snoop_credit_late: SnpShared answered after [0-9]+ core_clk cycles with 2 txdat credits'
echo "bench selftest: PASS"
