#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/rdo_channel/3_place.odb}
work=build/own/scan_shift_bad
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
    echo "PASS $name: scan_shift failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected a failure matching '$pattern', got exit $status"
    tail -n 20 $work/$name.out
    failed=$((failed + 1))
  fi
}

# SWAPPED SCAN INPUTS
# The 11th and 31st flops of chain 0 exchange their SCD nets in the netlist
# copy, so flops 11 to 30 leave the chain as a loop and the pattern arrives
# 20 cycles early.
SCAN_STEP=netlist SCAN_WORK=$work/swap scripts/scan_shift.sh rdo_channel "$database" > $work/netlist.out 2>&1
netlist=$work/swap/rdo_channel/rdo_channel.v
if [ ! -s $netlist ] || [ ! -s $work/swap/rdo_channel/chain_0.txt ]; then
  echo "FAIL plant: no netlist written from $database"
  tail -n 20 $work/netlist.out
  failed=$((failed + 1))
else
  python3 - $netlist $work/swap/rdo_channel/chain_0.txt <<'PYTHON'
import re
import sys

netlist_path, chain_path = sys.argv[1:3]
members = [line.strip().replace("\\", "") for line in open(chain_path) if line.strip()]
first, second = members[10], members[30]
text = open(netlist_path).read()


def scan_input(name):
    head = re.search(r"\n\s*sg13g2_sdf\w+\s+" + re.escape("\\" + name + " ") + r"\s*\(", text)
    if head is None:
        head = re.search(r"\n\s*sg13g2_sdf\w+\s+" + re.escape(name) + r"\s*\(", text)
    if head is None:
        sys.exit(f"no instance {name} in the netlist")
    pin = re.compile(r"\.SCD\((\\\S+ |[^\s)]+)\)").search(text, head.end())
    return pin.start(1), pin.end(1), pin.group(1)


(start_a, end_a, net_a), (start_b, end_b, net_b) = sorted([scan_input(first), scan_input(second)])
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
open(netlist_path, "w").write(text)
print(f"swapped SCD of {first} ({net_a.strip()}) and {second} ({net_b.strip()})")
PYTHON
  if [ $? -ne 0 ]; then
    echo "FAIL plant: the SCD nets could not be swapped"
    failed=$((failed + 1))
  else
    length=$(awk '{print $1}' $work/swap/rdo_channel/lengths.txt)
    expect swap "^FAIL chain 0: pattern intact after $((length - 20)) cycles, expected $length\$" \
      env SCAN_STEP=simulate SCAN_WORK=$work/swap scripts/scan_shift.sh rdo_channel
  fi
fi

# INPUTS THAT ARE MISSING
expect missing_database '^FAIL inputs: ' \
  env SCAN_WORK=$work/missing scripts/scan_shift.sh rdo_channel $work/no_such.odb
expect missing_channel '^FAIL inputs: ' \
  env SCAN_WORK=$work/missing_channel scripts/scan_shift.sh rdo_top "$database" $work/no_such.odb

echo "scan_shift_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
