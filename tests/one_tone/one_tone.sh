#!/bin/bash
# Usage: tests/one_tone/one_tone.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL one_tone: unknown variant $variant"; exit 1 ;;
esac
work=build/one_tone/$variant
rm -rf $work
mkdir -p $work

for tool in verilator python3 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# FAULT
# The bad variant runs on a copy of the RTL with the decision unit's
# assertion on update writes put back as it was.
cp -r rtl $work/rtl
if [ $variant = bad ]; then
  fault=tests/one_tone/fault.patch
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

# ONE TONE
package=$work/rtl/rdo_pkg.sv
line="  localparam int TONES = 2;                // tones per channel, 1 to 2"
if [ "$(grep -cxF "$line" $package)" != 1 ]; then
  echo "FAIL tones: expected one '$line' in $package"
  exit 1
fi
sed -i 's/^  localparam int TONES = 2; /  localparam int TONES = 1; /' $package
if [ "$(grep -c '^  localparam int TONES = 1; ' $package)" != 1 ]; then
  echo "FAIL tones: TONES was not set to 1 in $package"
  exit 1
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
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --top-module rdo_top_tb -Itb -I"$work/rtl" --Mdir "$work/obj" -o bench -j "${NUM_THREADS:-4}" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $models $rtl $bench > "$work/build.log" 2>&1
if [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL build: see $work/build.log"
  exit 1
fi

# RUN
# The latency case drives tone 0 of channel 0 alone, so it runs unchanged on
# one tone. Its windows are 16 samples long and each ends in an update write.
log=$work/latency.log
command="$work/obj/bench +test=latency +period_ns=7.1428"
echo "$command" > "$log.cmd"
timeout 120 $command > "$log" 2>&1
status=$?
assertion=$(grep -m1 -E 'Assertion failed' "$log")
if [ $variant = good ]; then
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] && [ -z "$assertion" ]; then
    echo "PASS one_tone good: $(grep -m1 '^SUMMARY' "$log")"
    exit 0
  fi
  tail -n 20 "$log"
  echo "FAIL one_tone good: exit $status, ${assertion:-no BENCH PASS}"
  exit 1
fi

# The planted assertion is told from the decision unit's others by its line.
assertion_line=$(grep -n '^ *assert (!(&update_writing));$' $work/rtl/rdo_decision.sv | cut -d: -f1)
if [ "$(echo "$assertion_line" | wc -w)" != 1 ]; then
  echo "FAIL plant: expected one 'assert (!(&update_writing));' in $work/rtl/rdo_decision.sv"
  exit 1
fi
if [ $status -ne 0 ] && [ $status -ne 124 ] && ! grep -q '^BENCH PASS' "$log" &&
   [[ $assertion == *"rdo_decision.sv:$assertion_line: Assertion failed in "*".u_decision"* ]]; then
  echo "$assertion"
  echo "PASS one_tone bad: the decision unit's assertion fails on one tone (exit $status)"
else
  tail -n 20 "$log"
  echo "FAIL one_tone bad: expected the decision unit's assertion to fail, got exit $status"
  exit 1
fi
