#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

top_database=${1:-build/rdo_top/3_place.odb}
channel_database=${2:-build/rdo_channel/3_place.odb}
work=build/own/flat_timing_bad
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
    echo "PASS $name: flat_timing failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected a failure matching '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# SLOW LANE BIT IN THE SPINE
# Twelve delay cells in the top, in front of u_channel1's lane_data[6] pin,
# delay that bit by about 7.5 ns at the slow corner. Only a flat run sees the
# path from the top's pin to the capture flop inside the channel. Placed
# databases also fail on their clock nets, which have no estimated
# parasitics, so only the setup line is looked for.
cat > $work/plant.tcl <<'TCL'
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set channel [$block findInst u_channel1]
if {$channel eq "NULL"} {
  puts "no instance u_channel1"
  exit 1
}
set pin [$channel findITerm {lane_data[6]}]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 20000}]
for {set index 0} {$index < 12} {incr index} {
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
if ! PLANT_DB=$top_database PLANT_OUT=$work/slow_bit.odb $openroad $work/plant.tcl > $work/plant.log 2>&1; then
  echo "FAIL plant: the delay cells were not inserted"
  tail -n 20 $work/plant.log
  failed=$((failed + 1))
else
  expect slow_bit \
    '^FAIL setup lane_clk1 func slow: -[0-9.]+ ns worst slack \(limit 0\), lane_data1\[6\] to u_channel1/captured_sample\[6\]' \
    env FLAT_TOP_DB=$work/slow_bit.odb FLAT_CHANNEL_DB=$channel_database FLAT_MODES=func FLAT_WORK=$work/slow_bit \
    $openroad scripts/flat_timing.tcl
fi

# INPUTS THAT ARE MISSING
expect missing '^FAIL inputs: ' \
  env FLAT_TOP_DB=$top_database FLAT_CHANNEL_DB=$work/no_such.odb FLAT_WORK=$work/missing $openroad scripts/flat_timing.tcl

echo "flat_timing_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
