#!/usr/bin/env bash
# The directed bench tests must pass on the sources and fail on copies with a known fault: the compack tests, busy and
# idle port, with CompAck sent ahead of the install, and the stray test with CompDBIDResp taken as a grant.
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
    "$work/cells.v" macros/*.v $sources $bench_files > "$work/$2.build.log" 2>&1 \
    || { echo "bench selftest: the $2 build failed (log $work/$2.build.log)"; exit 1; }
}

# $1 the build's name, $2 the test
run() {
  "$work/$1/bench" "+test=$2" +period_ns=1.176 > "$work/$1.$2.log" 2>&1 || true
  echo "$1, test=$2: $(grep -E '^BENCH (PASS|FAIL)' "$work/$1.$2.log" | tail -n 1)"
}

# $1 the build's name, $2 the test
expect_pass() {
  run "$1" "$2"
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

make_copy early tests/cases/bench/compack_early.patch
make_copy ownership tests/cases/bench/compdbid_ownership.patch
build . sources
build "$work/early" early
build "$work/ownership" ownership

expect_pass sources compack
expect_pass sources compack_idle
expect_pass sources stray
expect_fail early compack 'busy port, .*answered SnpResp I, expected SnpResp SC'
expect_fail early compack_idle 'idle port, fills answered together: .*answered SnpResp I, expected SnpResp'
expect_fail ownership stray 'CompDBIDResp to CleanUnique behind .* completed, though the home never made the line unique'
echo "bench selftest: PASS"
