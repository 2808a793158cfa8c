#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

top_db=${1:-build/rdo_top/6_final.odb}
channel=${2:-build/rdo_channel}
signoff=${3:-build/signoff}
work=build/own/lane_report_bad
rm -rf $work
mkdir -p $work
openroad="openroad -no_init -no_splash -threads ${NUM_THREADS:-4} -exit"
inputs="LANE_TOP_DB=$top_db LANE_VIEWS=$channel LANE_TOP_SPEF=$signoff/rdo_top/parasitics/CORNER.spef
  LANE_CHANNEL_SPEF=$signoff/rdo_channel/parasitics/CORNER.spef LANE_COMMIT=test LANE_RUN=test"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero, print
# PATTERN and leave no report.
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > $work/$name.out 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" $work/$name.out && [ ! -e $work/$name.rpt ]; then
    echo "PASS $name: lane_report failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected a failure matching '$pattern' and no report, got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# INPUT THAT IS MISSING
expect missing '^FAIL inputs: cannot read .*no_such.odb' \
  env $inputs LANE_CHANNEL_DB=$work/no_such.odb LANE_REPORT=$work/missing.rpt LANE_WORK=$work/missing \
  $openroad scripts/lane_report.tcl

# CAPTURE FLOP CUT OFF
# The D pin of the capture flop of lane_data[3] is taken off its net, so
# every lane has a bit without a capture flop and its result is missing.
cat > $work/plant.tcl <<'TCL'
read_db $::env(PLANT_DB)
set flop [[ord::get_db_block] findInst {captured_sample\[3\]$_DFF_P_}]
if {$flop eq "NULL"} {
  puts "no capture flop of lane_data[3]"
  exit 1
}
[$flop findITerm D] disconnect
write_db $::env(PLANT_OUT)
TCL
if ! PLANT_DB=$channel/6_final.odb PLANT_OUT=$work/cut_bit.odb $openroad $work/plant.tcl > $work/plant.log 2>&1; then
  echo "FAIL plant: the capture flop was not cut off"
  tail -n 20 $work/plant.log
  failed=$((failed + 1))
else
  expect cut_bit '^FAIL measure: slow: lane 0 has 12 of its 13 bits' \
    env $inputs LANE_CHANNEL_DB=$work/cut_bit.odb LANE_REPORT=$work/cut_bit.rpt LANE_WORK=$work/cut_bit \
    $openroad scripts/lane_report.tcl
fi

echo "lane_report_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
