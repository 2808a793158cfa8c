#!/bin/bash
# Usage: tests/boundary_turn/boundary_turn.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL boundary_turn: unknown variant $variant"; exit 1 ;;
esac
work=build/boundary_turn/$variant
seeds="1 2 3"
rm -rf $work
mkdir -p $work

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# BOUNDARY TURN STUCK AT TONE 1
# Boundary recomputes no longer alternate, so a stream of centroid writes to
# tone 1 holds back the boundary of every tone 0 window. The bench must fail
# on every seed.
cp -r rtl $work/rtl
target=$work/rtl/rdo_decision.sv
pattern='^  assign boundary_turn_next = .*;$'
if [ $variant = bad ]; then
  if [ "$(grep -c "$pattern" rtl/rdo_decision.sv)" != 1 ]; then
    echo "FAIL plant: expected one boundary_turn_next assignment in rtl/rdo_decision.sv"
    exit 1
  fi
  sed -i "s/$pattern/  assign boundary_turn_next = 1'b1;/" $target
  if cmp -s rtl/rdo_decision.sv $target || [ "$(diff rtl/rdo_decision.sv $target | grep -c '^>')" != 1 ]; then
    echo "FAIL plant: boundary_turn_next was not changed in $target"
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
bench="tb/rdo_kit_cells.sv tb/rdo_channel_turn_tb.sv"
for file in $models $rtl $bench; do
  if [ ! -r "$file" ]; then
    echo "FAIL inputs: cannot read $file"
    exit 1
  fi
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module rdo_channel_turn_tb \
  -Itb -I"$work/rtl" --Mdir "$work/obj" -o bench -j ${BENCH_JOBS:-2} \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUNS
# The bad variant counts only when the bench reports a skipped update or a
# wrong projection of tone 0, not a crash or the watchdog.
failed=0
for seed in $seeds; do
  log=$work/seed=$seed.log
  timeout 60 "$work/obj/bench" +verilator+seed+$seed +seed=$seed +period_ns=7.1428 > "$log" 2>&1
  status=$?
  if [ $variant = good ] && [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "PASS seed=$seed: $(grep -m1 '^SUMMARY' "$log")"
  elif [ $variant = bad ] && [ $status -ne 0 ] && grep -qE '^BENCH FAIL .* of tone 0, context [0-9]+, (has its update skipped|triplet)' "$log" &&
       ! grep -q '^BENCH PASS' "$log"; then
    echo "PASS seed=$seed: $(grep -m1 '^BENCH FAIL' "$log") (exit $status)"
  else
    tail -n 5 "$log"
    echo "FAIL seed=$seed: unexpected result of the $variant variant, exit $status"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL boundary_turn $variant: $failed of the seeds $seeds"
  exit 1
fi
echo "PASS boundary_turn $variant: seeds $seeds"
