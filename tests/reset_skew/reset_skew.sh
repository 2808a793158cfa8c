#!/bin/bash
# Usage: tests/reset_skew/reset_skew.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL reset_skew: unknown variant $variant"; exit 1 ;;
esac
work=build/reset_skew/$variant
rm -rf $work
mkdir -p $work

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# TIMEBASE LOAD REMOVED
# The channel's copy then counts from its own release and never takes the
# top's value, so it reads one off after a skewed release. The run must fail
# on a decision's timestamp.
cp -r rtl $work/rtl
target=$work/rtl/rdo_timebase_copy.sv
if [ $variant = bad ]; then
  sed -i "s/load_sum <= load_q;/load_sum <= 1'b0;/" $target
  if cmp -s rtl/rdo_timebase_copy.sv $target; then
    echo "FAIL plant: the load_sum register was not found in rtl/rdo_timebase_copy.sv"
    exit 1
  fi
fi

# SOURCES
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in 256x32 64x64 256x64; do
  models="$models $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("designs/rdo_top.json"))["files"]))' "$work/rtl") || exit 1
bench="tb/rdo_kit_cells.sv tb/rdo_top_tb.sv"
for file in $models $rtl $bench; do
  if [ ! -r "$file" ]; then
    echo "FAIL inputs: cannot read $file"
    exit 1
  fi
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -DRDO_RESET_SKEW --top-module rdo_top_tb -Itb -I"$work/rtl" --Mdir "$work/obj" -o bench -j "${SKEW_JOBS:-4}" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUN
command="$work/obj/bench +test=reset_skew +period_ns=7.1428"
echo "$command" > "$work/run.log.cmd"
timeout 120 $command > "$work/run.log" 2>&1
status=$?
failure=$(grep -m1 -E '^BENCH FAIL' "$work/run.log")
if [ $variant = good ]; then
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH ' "$work/run.log" | tail -n 1)" = "BENCH PASS" ] && [ -z "$failure" ]; then
    echo "PASS reset_skew: every decision on time after both skewed releases"
    exit 0
  fi
  tail -n 20 "$work/run.log"
  echo "FAIL reset_skew: exit $status, ${failure:-no BENCH PASS}"
  exit 1
fi
if [ -n "$failure" ] && ! grep -qE '^BENCH PASS' "$work/run.log" && [[ $failure == *"after its timestamp"* ]]; then
  echo "$failure"
  echo "PASS no_load: reset_skew failed on a timestamp as expected (exit $status)"
else
  tail -n 20 "$work/run.log"
  echo "FAIL no_load: expected reset_skew to fail on a timestamp without the timebase load, got exit $status"
  exit 1
fi
