#!/bin/bash
# Usage: tests/core_reset/core_reset.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-good}
case $variant in
  good|bad) ;;
  *) echo "FAIL core_reset: unknown variant $variant"; exit 1 ;;
esac
root=build/core_reset/$variant
rm -rf $root
mkdir -p $root

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    exit 1
  fi
done

# Six random power-up states and the all-ones start of the mutation run
starts="1 2 3 4 5 6 ones"

# SOURCES
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in 256x32 64x64; do
  models="$models $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
bench="tb/rdo_kit_cells.sv tb/rdo_channel_reset_tb.sv"

# PLANTING
# One edit of a copied RTL file: the sed command runs on the single line
# that matches the pattern, within the address range if one is given.
edit() {
  local file=$1 range=$2 pattern=$3 command=$4
  local count
  count=$(sed -n "${range}{/$pattern/p}" "$file" | wc -l)
  if [ "$count" != 1 ]; then
    echo "FAIL plant: $count lines of $file match '$pattern', expected one"
    return 1
  fi
  cp "$file" "$file.before"
  sed -i "${range}{/$pattern/$command}" "$file"
  if cmp -s "$file" "$file.before"; then
    echo "FAIL plant: '$command' did not change $file"
    return 1
  fi
  rm "$file.before"
}

# The bypass is tied at the core synchronizer's instance only, because the
# lane synchronizer is the same module.
plant_core_sync_bypass() {
  edit "$1/rdo_channel.sv" "/^  rdo_reset_sync u_core_reset_sync (/,/^  );/" \
    "^    \.test_mode   (test_mode),$" "s//    .test_mode   (1'b1),/"
}

# Sign-off's lost reset holds the flop's reset input inactive, so the flop
# still loads its data on every clock edge, in reset too. The plant moves the
# register into a block of its own with no reset.
plant_lost_reset() {
  local file=$1/rdo_channel_config.sv register=$2 data=$3
  edit "$file" "" "^      $register <= 1'b0;$" "d" &&
  edit "$file" "" "^      $register <= $data;$" "d" &&
  edit "$file" "" "^  rdo_clock_gate u_second_gate ($" \
    "s//  always_ff @(posedge clk) begin\n    $register <= $data;\n  end\n\n&/"
}

# BUILD
# The runs are short, so the C++ is compiled without optimization, which
# halves the build.
build() {
  local work=$1
  local rtl file
  rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("designs/rdo_channel.json"))["files"]))' "$work/rtl") || return 1
  for file in $models $rtl $bench; do
    if [ ! -r "$file" ]; then
      echo "FAIL inputs: cannot read $file"
      return 1
    fi
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module rdo_channel_reset_tb \
    -Itb -I"$work/rtl" --Mdir "$work/obj" -o bench -j 2 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $models $rtl $bench > "$work/build.log" 2>&1
  if [ ! -x "$work/obj/bench" ]; then
    tail -n 20 "$work/build.log"
    echo "FAIL build: see $work/build.log"
    return 1
  fi
}

# RUNS
# A good start must end in BENCH PASS. A bad one must end in the bench's own
# failure of the expected kind, not in a crash or the watchdog.
run_starts() {
  local work=$1 expected=$2
  local start arguments log status failures=0
  for start in $starts; do
    if [ $start = ones ]; then
      arguments="+verilator+rand+reset+1 +verilator+seed+7 +seed=7"
    else
      arguments="+verilator+rand+reset+2 +verilator+seed+$start +seed=$start"
    fi
    log=$work/start=$start.log
    echo "$work/obj/bench $arguments +period_ns=7.1428" > "$log.cmd"
    timeout 60 "$work/obj/bench" $arguments +period_ns=7.1428 > "$log" 2>&1
    status=$?
    if [ -z "$expected" ] && [ $status -eq 0 ] && [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q '^BENCH FAIL' "$log"; then
      echo "PASS start=$start: $(grep -m1 '^SUMMARY' "$log")"
    elif [ -n "$expected" ] && [ $status -ne 0 ] && grep -qE "^BENCH FAIL .*$expected" "$log" \
        && ! grep -q '^BENCH PASS' "$log"; then
      echo "PASS start=$start: $(grep -m1 '^BENCH FAIL' "$log") (exit $status)"
    else
      tail -n 5 "$log"
      echo "FAIL start=$start: unexpected result, exit $status"
      failures=$((failures + 1))
    fi
  done
  return $failures
}

if [ $variant = good ]; then
  cp -r rtl $root/rtl
  build $root || exit 1
  if ! run_starts $root ""; then
    echo "FAIL core_reset good: a start did not pass"
    exit 1
  fi
  echo "PASS core_reset good: starts $starts"
  exit 0
fi

# PLANTED MUTANTS
# Each must fail the bench from every start.
mutants=(
  "core_sync_bypass|plant_core_sync_bypass {}|after the release, before the core leaves reset"
  "rvalid_reset_lost|plant_lost_reset {} cfg_rvalid return_valid|cfg_rvalid 1.*inside the reset"
  "second_pending_reset_lost|plant_lost_reset {} second_pending centroid_rvalid|cfg_rdata changed .*inside the reset"
)
missed=()
for entry in "${mutants[@]}"; do
  IFS='|' read -r name plant expected <<< "$entry"
  work=$root/$name
  mkdir -p $work
  cp -r rtl $work/rtl
  echo "=== $name"
  if ! ${plant//\{\}/$work/rtl}; then
    missed+=("$name")
    continue
  fi
  diff -r rtl $work/rtl > "$work/plant.diff"
  echo "planted: $(grep -c '^[<>]' "$work/plant.diff") changed lines, see $work/plant.diff"
  if ! build $work || ! run_starts $work "$expected"; then
    missed+=("$name")
  fi
done

if [ ${#missed[@]} -ne 0 ]; then
  echo "FAIL core_reset bad: not every start failed for ${missed[*]}"
  exit 1
fi
echo "PASS core_reset bad: each of the ${#mutants[@]} planted mutants fails from every start"
