#!/bin/bash
# Usage: tests/table_hold/table_hold.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL table_hold: unknown variant $variant"; exit 1 ;;
esac
work=build/table_hold/$variant
runs="1:8.0 2:7.1428 3:8.0"
rm -rf $work
mkdir -p $work

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# HALF-FULL RELEASE LOST
# half_full stuck at 0, so a full table buffer keeps holding the FIFO while
# the lane streams, and samples are lost. Every run must fail on a decision.
cp -r rtl $work/rtl
target=$work/rtl/rdo_lane_fifo.sv
line="  assign half_full = 5'(write_binary_core - read_binary) >= 5'd8;"
if [ $variant = bad ]; then
  if [ "$(grep -cxF "$line" rtl/rdo_lane_fifo.sv)" != 1 ]; then
    echo "FAIL plant: expected one '$line' in rtl/rdo_lane_fifo.sv"
    exit 1
  fi
  sed -i "s/^  assign half_full = 5'(write_binary_core - read_binary) >= 5'd8;\$/  assign half_full = 1'b0;/" $target
  if [ "$(diff rtl/rdo_lane_fifo.sv $target | grep -c '^>')" != 1 ] || ! grep -qxF "  assign half_full = 1'b0;" $target; then
    echo "FAIL plant: half_full was not changed in $target"
    exit 1
  fi
fi

# SOURCES
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in 256x32 64x64; do
  models="$models $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("designs/rdo_channel.json"))["files"]))' "$work/rtl") || exit 1
bench="tb/rdo_kit_cells.sv tb/rdo_channel_hold_tb.sv"
for file in $models $rtl $bench; do
  if [ ! -r "$file" ]; then
    echo "FAIL inputs: cannot read $file"
    exit 1
  fi
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module rdo_channel_hold_tb \
  -Itb -I"$work/rtl" --Mdir "$work/obj" -o bench -j 2 \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUNS
# A bad run counts only when the bench reports a wrong decision word, not a
# crash, the watchdog or a missed condition.
failed=0
for run in $runs; do
  seed=${run%%:*}
  lane=${run##*:}
  log=$work/seed=$seed.lane=$lane.log
  timeout 60 "$work/obj/bench" +verilator+seed+$seed +seed=$seed +lane_period_ns=$lane +period_ns=7.1428 > "$log" 2>&1
  status=$?
  if [ $variant = good ] && [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "PASS seed=$seed lane=$lane: $(grep -m1 '^SUMMARY' "$log")"
  elif [ $variant = bad ] && [ $status -ne 0 ] && grep -qE '^BENCH FAIL .*: tone [01] window [0-9]+ \(samples' "$log" &&
       ! grep -q '^BENCH PASS' "$log"; then
    echo "PASS seed=$seed lane=$lane: $(grep -m1 '^BENCH FAIL' "$log") (exit $status)"
  else
    tail -n 5 "$log"
    echo "FAIL seed=$seed lane=$lane: unexpected result of the $variant variant, exit $status"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL table_hold $variant: $failed of the runs $runs"
  exit 1
fi
echo "PASS table_hold $variant: runs $runs"
