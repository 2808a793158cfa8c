#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/own/tm2_spacing_bad
rm -rf $work
mkdir -p $work
python=${PYTHON_EXE:-python3}
passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS
# (0, or 1 for any failure) and print PATTERN.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  "$@" > $work/$name.out 2>&1
  local status=$?
  local exited=$status
  [ $status -ne 0 ] && exited=1
  if [ $exited -eq $want ] && grep -qE "$pattern" $work/$name.out; then
    echo "PASS $name: tm2_spacing exited with $status as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected exit $want and '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# LINES SIDE BY SIDE
# A TopMetal2 line 10 um wide and 200 um long beside a second one of the same
# size at a gap of 4 um (too close) and of 6 um (clear), and beside a 3 um
# line at a gap of 3 um (too close). Every layout also holds two 3 um lines
# 2.5 um apart, which the rule leaves alone because neither line is wide.
$python - $work <<'PYTHON'
import sys

import klayout.db as db

work = sys.argv[1]
for name, gap, width in (("close", 4.0, 10.0), ("clear", 6.0, 10.0), ("narrow", 3.0, 3.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_pair")
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(0, 0, 10, 200))
    top.shapes(metal).insert(db.DBox(10 + gap, 0, 10 + gap + width, 200))
    top.shapes(metal).insert(db.DBox(100, 0, 103, 200))
    top.shapes(metal).insert(db.DBox(105.5, 0, 108.5, 200))
    layout.write(f"{work}/{name}.gds")
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL plant: the test layouts were not written"
  failed=$((failed + 1))
else
  expect close 1 '^FAIL TM2.bR at \(12\.00, 100\.00\) um: 4\.000 um apart over 200\.0 um' \
    $python scripts/tm2_spacing.py $work/close.gds
  expect clear 0 '^PASS TM2.bR in tm2_pair: ' $python scripts/tm2_spacing.py $work/clear.gds
  expect narrow 1 '^FAIL TM2.bR at \(11\.50, 100\.00\) um: 3\.000 um apart' \
    $python scripts/tm2_spacing.py $work/narrow.gds
fi

# INPUTS THAT ARE MISSING
expect missing 1 '^FAIL inputs: ' $python scripts/tm2_spacing.py $work/no_such.gds

echo "tm2_spacing_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
