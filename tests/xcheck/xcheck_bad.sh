#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/xcheck/bad
rm -rf $work
mkdir -p $work
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN.
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > $work/$name.out 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" $work/$name.out; then
    echo "PASS $name: xcheck failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected a failure matching '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# VALID FLAG WITHOUT RESET
# The result queue's valid flags lose their reset branch, so res_valid starts
# unknown and holds itself until a word arrives.
cp -r rtl $work/rtl
target=$work/rtl/rdo_result_buffer.sv
perl -0pi -e 's/always_ff \@\(posedge clk or negedge rst_n\) begin\n(\s*)if \(!rst_n\) begin\n\s*queue_valid\[index\] <= 1.b0;\n\s*end else if \(pop\)/always_ff \@(posedge clk) begin\n$1if (pop)/' $target
if cmp -s rtl/rdo_result_buffer.sv $target; then
  echo "FAIL plant: the reset of queue_valid was not found in rtl/rdo_result_buffer.sv"
  failed=$((failed + 1))
else
  expect no_reset '^FAIL known res_valid: ' env XCHECK_WORK=$work/no_reset scripts/xcheck.sh rtl $work/rtl
fi

# ONE TONE: TONE 1'S ELIGIBILITY READ OUT OF RANGE
# The shot scheduler of commit 3a3219f reads eligible[1] with TONES = 1. The
# one-tone mode's elaboration refuses the read; with that diagnostic made a
# warning, the read returns x, and the first tone-0 shot leaves res_valid
# unknown.
mkdir -p $work/one_tone
cp -r rtl $work/one_tone/rtl
fault=tests/xcheck_one_tone/fault.patch
if ! patch -p1 -d $work/one_tone < $fault > $work/one_tone_patch.log 2>&1 \
    || diff -q rtl/rdo_shot_scheduler.sv $work/one_tone/rtl/rdo_shot_scheduler.sv > /dev/null; then
  echo "FAIL plant: $fault does not apply to a copy of rtl/, see $work/one_tone_patch.log"
  failed=$((failed + 1))
else
  expect one_tone_elaborate "cannot refer to element 1 of 'logic\[0:0\]'" \
    env XCHECK_WORK=$work/one_tone_elaborate scripts/xcheck.sh one-tone $work/one_tone/rtl
  expect one_tone_unknown '^FAIL known res_valid: ' \
    env XCHECK_WORK=$work/one_tone_unknown XCHECK_SLANG_OPTIONS=-Wno-error=index-oob \
    scripts/xcheck.sh one-tone $work/one_tone/rtl
fi

# INPUTS THAT ARE MISSING
expect missing_rtl '^FAIL inputs: ' env XCHECK_WORK=$work/missing_rtl scripts/xcheck.sh rtl $work/no_such_dir
expect missing_netlist '^FAIL inputs: ' env XCHECK_WORK=$work/missing_netlist scripts/xcheck.sh netlist $work/no_such.v
expect missing_one_tone '^FAIL inputs: ' env XCHECK_WORK=$work/missing_one_tone scripts/xcheck.sh one-tone $work/no_such_dir

# A RUN THAT TIMES OUT
expect time_out '^FAIL simulate: no result' env XCHECK_WORK=$work/time_out XCHECK_SECONDS=0.05 scripts/xcheck.sh rtl

echo "xcheck_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
