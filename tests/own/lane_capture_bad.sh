#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/rdo_channel/3_place.odb}
work=build/own/lane_capture_bad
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
    echo "PASS $name: lane_capture failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected a failure matching '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# LATE DATA BIT
# Four delay cells in front of the D pin of the capture flop of lane_data[3]
# make that bit arrive about 2 ns after the others at the slow corner.
cat > $work/plant.tcl <<'TCL'
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set flop [$block findInst $::env(PLANT_INST)]
if {$flop eq "NULL"} {
  puts "no instance $::env(PLANT_INST)"
  exit 1
}
set pin [$flop findITerm D]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$flop getLocation] x y
for {set index 0} {$index < 4} {incr index} {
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
if ! PLANT_DB=$database PLANT_OUT=$work/late_bit.odb PLANT_INST='captured_sample\[3\]$_DFF_P_' \
    $openroad $work/plant.tcl > $work/plant.log 2>&1; then
  echo "FAIL plant: the delay cells were not inserted"
  tail -n 20 $work/plant.log
  failed=$((failed + 1))
else
  expect late_bit '^FAIL spread lane slow: [0-9.]+ ns over 13 bits, .* to [0-9.]+ at lane_data\[3\] ' \
    env LANE_LEVEL=rdo_channel LANE_DB=$work/late_bit.odb LANE_WORK=$work/late_bit $openroad scripts/lane_capture.tcl
fi

# INPUTS THAT ARE MISSING
expect missing '^FAIL inputs: ' \
  env LANE_LEVEL=rdo_channel LANE_DB=$work/no_such.odb LANE_WORK=$work/missing $openroad scripts/lane_capture.tcl

echo "lane_capture_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
