#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/rdo_channel/3_place.odb}
work=build/own/clock_report_bad
rm -rf $work
mkdir -p $work
openroad="openroad -no_init -no_splash -threads ${NUM_THREADS:-4} -exit"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN.
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > $work/$name.out 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" $work/$name.out; then
    echo "PASS $name: clock_report failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected a failure matching '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# LATE LANE FLOP
# Eight delay cells in front of the clock pin of the lane's frame capture
# flop make it the latest lane sink, by about 3 ns at the slow corner.
cat > $work/plant.tcl <<'TCL'
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set flop [$block findInst $::env(PLANT_INST)]
if {$flop eq "NULL"} {
  puts "no instance $::env(PLANT_INST)"
  exit 1
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $master planted_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block planted_delay_net_$index]
  [$cell findITerm X] connect $net
}
$pin connect $net
write_db $::env(PLANT_OUT)
TCL
if ! PLANT_DB=$database PLANT_OUT=$work/late_flop.odb PLANT_INST='captured_frame$_DFF_P_' \
    $openroad $work/plant.tcl > $work/plant.log 2>&1; then
  echo "FAIL plant: the delay cells were not inserted"
  tail -n 20 $work/plant.log
  failed=$((failed + 1))
else
  expect late_flop '^FAIL lane_clk insertion func slow: [0-9.]+ ns at captured_frame\$_DFF_P_/CLK' \
    env CLOCK_DB=$work/late_flop.odb CLOCK_LEVEL=rdo_channel CLOCK_WORK=$work/late_flop $openroad scripts/clock_report.tcl
fi

# INPUTS THAT ARE MISSING
expect missing '^FAIL inputs: ' \
  env CLOCK_DB=$work/no_such.odb CLOCK_LEVEL=rdo_channel CLOCK_WORK=$work/missing $openroad scripts/clock_report.tcl

echo "clock_report_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
