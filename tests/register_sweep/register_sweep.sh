#!/bin/bash
# Usage: tests/register_sweep/register_sweep.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL register_sweep: unknown variant $variant"; exit 1 ;;
esac
work=build/register_sweep/$variant
rm -rf $work
mkdir -p $work

for tool in verilator python3 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# RTL
# The bad variant plants the fault again with a patch on a copy of rtl/,
# with paths that start at the repository (rtl/NAME.sv).
rtl_dir=rtl
if [ $variant = bad ]; then
  fault=tests/register_sweep/fault.patch
  if [ ! -r $fault ]; then
    echo "FAIL plant: cannot read $fault"
    exit 1
  fi
  cp -r rtl $work/rtl
  if ! patch -d $work -p1 --forward --batch --no-backup-if-mismatch < $fault > $work/patch.log 2>&1; then
    cat $work/patch.log
    echo "FAIL plant: $fault does not apply to rtl/"
    exit 1
  fi
  diff -r rtl $work/rtl > $work/plant.diff
  if [ ! -s $work/plant.diff ]; then
    echo "FAIL plant: $fault changed nothing"
    exit 1
  fi
  echo "planted: $(grep -c '^[<>]' $work/plant.diff) changed lines, see $work/plant.diff"
  rtl_dir=$work/rtl
fi

# SOURCES
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in 256x32 64x64 256x64; do
  models="$models $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("designs/rdo_top.json"))["files"]))' "$rtl_dir") || exit 1
bench="tb/rdo_kit_cells.sv tb/rdo_top_tb.sv"
for file in $models $rtl $bench; do
  if [ ! -r "$file" ]; then
    echo "FAIL inputs: cannot read $file"
    exit 1
  fi
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --top-module rdo_top_tb -Itb -I"$rtl_dir" --Mdir "$work/obj" -o bench -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUN
log=$work/run.log
command="$work/obj/bench +test=register_sweep +period_ns=7.1428"
echo "$command" > "$log.cmd"
timeout 120 $command > "$log" 2>&1
status=$?
failure=$(grep -m1 -E '^BENCH FAIL' "$log")
grep -E '^register_sweep: .*(written at offsets|trials|wrong results for)' "$log"
if [ $variant = good ]; then
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] && [ -z "$failure" ] \
      && ! grep -q '%Error' "$log"; then
    echo "PASS register_sweep good: every window gave the result of one register value"
    exit 0
  fi
  tail -n 5 "$log"
  echo "FAIL register_sweep good: exit $status, ${failure:-no BENCH PASS}"
  exit 1
fi

# The fault must show as a wrong TAIL_WEIGHT window, not as a crash, a
# time-out or a failure of another kind.
if [ -n "$failure" ] && ! grep -qE '^BENCH PASS' "$log" && [[ $failure =~ wrong\ results\ in\ [0-9]+\ trials\ \(TAIL_WEIGHT\ [1-9] ]] \
    && grep -qE '^register_sweep: TAIL_WEIGHT of channel [0-3] tone [01] written at offset -?[0-9]+ from' "$log"; then
  grep -m4 -E '^register_sweep: TAIL_WEIGHT of channel [0-3] tone [01] written at offset -?[0-9]+ from' "$log"
  echo "$failure"
  echo "PASS register_sweep bad: the planted fault gives wrong TAIL_WEIGHT windows (exit $status)"
  exit 0
fi
tail -n 5 "$log"
echo "FAIL register_sweep bad: expected wrong TAIL_WEIGHT windows, got exit $status, ${failure:-no BENCH FAIL}"
exit 1
