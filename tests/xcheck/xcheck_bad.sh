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

# INPUTS THAT ARE MISSING
expect missing_rtl '^FAIL inputs: ' env XCHECK_WORK=$work/missing_rtl scripts/xcheck.sh rtl $work/no_such_dir
expect missing_netlist '^FAIL inputs: ' env XCHECK_WORK=$work/missing_netlist scripts/xcheck.sh netlist $work/no_such.v

# A RUN THAT TIMES OUT
expect time_out '^FAIL simulate: no result' env XCHECK_WORK=$work/time_out XCHECK_SECONDS=0.05 scripts/xcheck.sh rtl

echo "xcheck_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
