#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/own/offgrid_bad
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
    echo "PASS $name: offgrid exited with $status as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected exit $want and '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# LAYOUTS
# A block cell with a Metal1 box and a kit SRAM's name whose own Metal1 box
# lies 1 nm off the grid. The block is placed on the grid (clean), its box
# 1 nm off (shape), or the block itself 1 nm off (placement).
$python - $work <<'PYTHON'
import json
import sys

import klayout.db as db

work = sys.argv[1]
for name, box_x, place_x in (("clean", 1.0, 10.0), ("shape", 1.001, 10.0), ("placement", 1.0, 10.001)):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(8, 0)
    macro = layout.create_cell("RM_IHPSG13_1P_64x64_c2_bm_bist")
    macro.shapes(metal).insert(db.DBox(0.001, 0, 2, 2))
    block = layout.create_cell("block")
    block.shapes(metal).insert(db.DBox(box_x, 0, 3, 1))
    block.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(20.0, 0.0)))
    top = layout.create_cell("top")
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(place_x, 0.0)))
    layout.write(f"{work}/{name}.gds")
json.dump({"macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "block"]}, open(f"{work}/design.json", "w"))
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL plant: the test layouts were not written"
  failed=$((failed + 1))
else
  expect clean 0 '^PASS offgrid: ' $python scripts/offgrid_check.py $work/clean.gds top $work/design.json
  expect shape 1 '8/0 in block at \(1\.001, 0\.000\)' \
    $python scripts/offgrid_check.py $work/shape.gds top $work/design.json
  expect placement 1 'placement of block in top at \(10\.001, 0\.000\)' \
    $python scripts/offgrid_check.py $work/placement.gds top $work/design.json
  expect opened 1 '8/0 in RM_IHPSG13_1P_64x64_c2_bm_bist at \(0\.001, 0\.000\)' \
    $python scripts/offgrid_check.py $work/clean.gds top $work/design.json --no-black-boxes
fi

# INPUTS THAT ARE MISSING
expect missing 1 '^FAIL gds: ' $python scripts/offgrid_check.py $work/no_such.gds top $work/design.json
expect no_top 1 '^FAIL gds: no cell' $python scripts/offgrid_check.py $work/clean.gds nothing $work/design.json

echo "offgrid_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
