#!/bin/bash
# Four-state reset check of the RTL in Icarus. The sources are design.json's files under the folder given as the
# argument (the checkout by default), so that a modified copy of rtl/ can be checked too.
set -u
source_root=${1:-.}
work=${XCHECK_WORK:-build/checks/xcheck}
mkdir -p "$work"
rm -f "$work/xcheck.vvp" "$work/run.log"

fail() {
  echo "$1"
  echo "xcheck: FAIL"
  exit 1
}

files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open('design.json'))['files']))" "$source_root") \
  || fail "design.json: cannot read the file list"
for file in $files; do
  [ -f "$file" ] || fail "source: $file is missing"
done

# the two kit cells behind the clock gate and clock mux wrappers
python3 scripts/cell_models.py --cells ICGx2_ASAP7_75t_L AO22x2_ASAP7_75t_L -o "$work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models: $(tail -1 "$work/cells.log")"

# Icarus reports its whole-vector sensitivity for constant selects as 'sorry', which changes no result.
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$work/cells.v" $files macros/*.v scripts/xcheck_tb.sv > "$work/compile.log" 2>&1 \
  || fail "compile: $(grep -v 'sorry: constant selects' "$work/compile.log" | head -3)"

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || fail "simulation: exit $?, see $work/run.log"

items=0
verdict=""
while IFS= read -r line; do
  if [[ $line =~ ^[a-z_]+\ +[0-9]+\ of\ [0-9]+\ samples\ unknown ]]; then
    echo "$line"
    items=$((items + 1))
  elif [[ $line =~ ^xcheck:\ (PASS|FAIL) ]]; then
    verdict=${BASH_REMATCH[1]}
    result=$line
  elif [[ $line =~ ^tag\ walk\ +(over|never) ]]; then
    echo "$line"
  else
    fail "simulation: unparsed line: $line"
  fi
done < "$work/run.log"

[ "$items" -eq 14 ] || fail "simulation: $items of 14 control outputs reported"
[ -n "$verdict" ] || fail "simulation: no verdict"
echo "$result"
[ "$verdict" = PASS ]
