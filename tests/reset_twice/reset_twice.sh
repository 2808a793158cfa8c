#!/bin/bash
# Usage: tests/reset_twice/reset_twice.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL reset_twice: unknown variant $variant"; exit 1 ;;
esac
work=build/reset_twice/$variant
rm -rf $work
mkdir -p $work

for tool in verilator python3 timeout patch; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# LATE START PLANTED
# The patch puts back the late start of a queued shot after two lane resets
# in a row. Its paths are those of the repository (a/rtl/FILE), so it applies
# with -p1 in the work folder.
cp -r rtl $work/rtl
fault=tests/reset_twice/fault.patch
if [ $variant = bad ]; then
  if [ ! -r $fault ]; then
    echo "FAIL plant: cannot read $fault"
    exit 1
  fi
  if ! patch -p1 -d $work --batch --forward < $fault > $work/patch.log 2>&1; then
    cat $work/patch.log
    echo "FAIL plant: $fault does not apply to rtl/"
    exit 1
  fi
  if diff -r rtl $work/rtl > $work/plant.diff; then
    echo "FAIL plant: $fault changed nothing in $work/rtl"
    exit 1
  fi
  echo "planted: $(grep -c '^[<>]' $work/plant.diff) changed lines, see $work/plant.diff"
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
# The run is short, so the C++ is compiled without optimization.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --top-module rdo_top_tb -Itb -I"$work/rtl" --Mdir "$work/obj" -o bench -j "${NUM_THREADS:-4}" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUN
# A bad run counts only when the bench itself reports the late start, not a
# crash, the watchdog or another check.
command="$work/obj/bench +test=reset_twice +period_ns=7.1428"
echo "$command" > "$work/run.log.cmd"
timeout 120 $command > "$work/run.log" 2>&1
status=$?
failure=$(grep -m1 -E '^BENCH FAIL' "$work/run.log")
grep '^reset_twice: ' "$work/run.log"
if [ $variant = good ]; then
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH ' "$work/run.log" | tail -n 1)" = "BENCH PASS" ] && [ -z "$failure" ]; then
    echo "PASS reset_twice good: every queued shot started on the first frame after two lane resets in a row"
    exit 0
  fi
  tail -n 20 "$work/run.log"
  echo "FAIL reset_twice good: exit $status, ${failure:-no BENCH PASS}"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$work/run.log" &&
   [[ $failure == *"queued shot did not start on the first framed sample"* ]]; then
  echo "$failure"
  echo "PASS reset_twice bad: the run failed on the late start as expected (exit $status)"
  exit 0
fi
tail -n 20 "$work/run.log"
echo "FAIL reset_twice bad: expected the run to fail on the late start, got exit $status, ${failure:-no BENCH FAIL}"
exit 1
