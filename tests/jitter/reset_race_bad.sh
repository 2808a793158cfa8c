#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/jitter/bad
rm -rf $work
mkdir -p $work

# STATUS GUARD REMOVED
# The read side then pops in the cycle in which the lane reset status
# arrives, so a write pointer that crosses first lets a stale entry end the
# window. The run must fail on some seed.
cp -r rtl $work/rtl
target=$work/rtl/rdo_lane_fifo.sv
sed -i 's/assign pop = candidate && !lane_in_reset;/assign pop = candidate;/' $target
if cmp -s rtl/rdo_lane_fifo.sv $target; then
  echo "FAIL plant: the status guard on pop was not found in rtl/rdo_lane_fifo.sv"
  exit 1
fi

RTL_DIR=$work/rtl JITTER_RUNS=reset_race JITTER_WORK=$work/bench JITTER_JOBS=${JITTER_JOBS:-2} \
  scripts/bench_jitter.sh 1 4 > $work/bench.out 2>&1
status=$?
if [ $status -ne 0 ] && grep -qE '^FAIL reset_race ' $work/bench.out; then
  grep -E '^FAIL reset_race ' $work/bench.out
  echo "PASS no_guard: reset_race failed as expected (exit $status)"
else
  tail -n 20 $work/bench.out
  echo "FAIL no_guard: expected reset_race to fail without the status guard, got exit $status"
  exit 1
fi
