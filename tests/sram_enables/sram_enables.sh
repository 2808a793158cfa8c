#!/bin/bash
# Usage: tests/sram_enables/sram_enables.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL sram_enables: unknown variant $variant"; exit 1 ;;
esac
work=build/sram_enables/$variant
seeds="1 2 3"
rm -rf $work
mkdir -p $work

for tool in verilator python3 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# FAULT
# The bad variant runs on a copy of the RTL with the asynchronous clear of
# the SRAM wrappers' request and write registers put back.
cp -r rtl $work/rtl
if [ $variant = bad ]; then
  fault=tests/sram_enables/fault.patch
  if [ ! -r $fault ]; then
    echo "FAIL plant: cannot read $fault"
    exit 1
  fi
  if ! patch -p1 -d $work < $fault > $work/patch.log 2>&1; then
    cat $work/patch.log
    echo "FAIL plant: $fault does not apply to a copy of rtl/"
    exit 1
  fi
  if diff -r rtl $work/rtl > $work/plant.diff; then
    echo "FAIL plant: $fault changed nothing in rtl/"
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
for file in $models $rtl $bench tb/rdo_top_tb_sram_enables.svh; do
  if [ ! -r "$file" ]; then
    echo "FAIL inputs: cannot read $file"
    exit 1
  fi
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -DRDO_SRAM_ENABLES --top-module rdo_top_tb -Itb -I"$work/rtl" --Mdir "$work/obj" -o bench -j "${NUM_THREADS:-4}" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUNS
# A bad run counts only when the monitor reports a channel SRAM's enable
# changing between clock edges, not on a crash, the watchdog or another
# check of the bench.
failed=0
for seed in $seeds; do
  log=$work/seed=$seed.log
  command="$work/obj/bench +test=sram_enables +period_ns=7.1428 +seed=$seed"
  echo "$command" > "$log.cmd"
  timeout 120 $command > "$log" 2>&1
  status=$?
  failure=$(grep -m1 -E '^BENCH FAIL' "$log")
  if [ $variant = good ] && [ $status -eq 0 ] && [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     [ -z "$failure" ]; then
    echo "PASS seed=$seed: $(grep -m1 'resets cut' "$log")"
    grep -m1 'result banks' "$log"
  elif [ $variant = bad ] && [ $status -ne 124 ] && ! grep -q '^BENCH PASS' "$log" &&
       [[ $failure == *"{A_MEN, A_WEN, A_REN} of dut.u_channel"*"after a rising edge of its A_CLK" ]]; then
    echo "PASS seed=$seed: $failure"
  else
    tail -n 5 "$log"
    echo "FAIL seed=$seed: unexpected result of the $variant variant, exit $status"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL sram_enables $variant: $failed of the seeds $seeds"
  exit 1
fi
echo "PASS sram_enables $variant: seeds $seeds"
