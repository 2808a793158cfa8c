#!/bin/bash
# Usage: [RTL_DIR=dir] scripts/bench_jitter.sh [FIRST_SEED [LAST_SEED]]
set -uo pipefail
cd "$(dirname "$0")/.."

first_seed=${1:-1}
last_seed=${2:-8}
work=${JITTER_WORK:-build/bench_jitter}
runs=${JITTER_RUNS:-"reset_lane reset_all reset_race reset_queued"}
jobs=${JITTER_JOBS:-4}
status=0

for tool in verilator python3 make timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# SOURCES
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in 256x32 64x64 256x64; do
  models="$models $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
rtl_dir=${RTL_DIR:-rtl}
rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("designs/rdo_top.json"))["files"]))' "$rtl_dir") || exit 1
bench="tb/rdo_kit_cells.sv tb/rdo_sync_jitter.sv tb/rdo_top_tb.sv ${JITTER_EXTRA:-}"
for file in $models $rtl $bench; do
  if [ ! -r "$file" ]; then
    echo "FAIL inputs: cannot read $file"
    exit 1
  fi
done

# BUILD
rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -DRDO_SYNC_JITTER --top-module rdo_top_tb -Itb -I"$rtl_dir" --Mdir "$work/obj" -o bench -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUNS
# Each run keeps the bench's own seed and draws the synchronizer misses
# from +jitter_seed, so a failure repeats from the command in its log.
run_one() {
  local run=$1
  local seed=$2
  local log=$work/$run.jitter_seed=$seed.log
  local command="$work/obj/bench +test=$run +jitter_seed=$seed +period_ns=7.1428"
  echo "$command" > "$log.cmd"
  timeout 120 $command > "$log" 2>&1
  local code=$?
  # Verilator appends its own report after the bench's last line.
  if [ $code -eq 0 ] && [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    echo "PASS $run jitter_seed=$seed"
  else
    echo "FAIL $run jitter_seed=$seed (exit $code): $(grep -m1 -E 'BENCH FAIL|%Error' "$log")"
  fi
}

pids=()
results=$work/results.txt
: > "$results"
for seed in $(seq "$first_seed" "$last_seed"); do
  for run in $runs; do
    run_one "$run" "$seed" >> "$results" &
    pids+=($!)
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}"
      pids=("${pids[@]:1}")
    fi
  done
done
wait

sort "$results"
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "bench_jitter: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
