#!/bin/bash
# Usage: tests/formal/boundary_order/prove.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/boundary_order
work=${FORMAL_WORK:-build/formal/boundary_order_$variant}

for tool in sby yosys yices-smt2 python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL boundary_order: $tool is not installed"
    exit 1
  fi
done

# DESIGNS
# Each design is rdo_decision with one line changed, or none. good proves
# the original and the three surviving mutants: an extra boundary grant to
# tone 1 (top sample 29) and a boundary request of tone 0 or tone 1 that is
# never cleared (top sample 106, channel sample 103). bad plants two faults
# into the same logic: the boundary turn held at tone 1, which lets writes
# to tone 1 hold back tone 0, and a boundary that is kept when its copy
# changes on the issue cycle. Each of the two proofs must fail on its fault.
case $variant in
  good) designs="original grant_extra request_kept0 request_kept1" ;;
  bad)  designs="turn_fixed no_drop" ;;
  *)    echo "FAIL boundary_order: unknown variant $variant"; exit 1 ;;
esac

change() {
  case $1 in
    original)
      echo ;;
    grant_extra)
      echo "      if (!grant_taken_next && boundary_request_next[1'(k) ^ boundary_turn_next]) begin"
      echo "      if (!grant_taken_next && (boundary_request_next[1'(k) ^ boundary_turn_next] || (1'(k) ^ boundary_turn_next) == 1'b1)) begin" ;;
    request_kept0|request_kept1)
      echo "    assign boundary_request_next[t] = copy_load[t] || (boundary_request[t] && !boundary_grant[t]);"
      echo "    assign boundary_request_next[t] = copy_load[t] || (boundary_request[t] && (t == ${1#request_kept} || !boundary_grant[t]));" ;;
    turn_fixed)
      echo "  assign boundary_turn_next = (|boundary_grant) ? 1'((grant_tone + 1) % TONES) : boundary_turn;"
      echo "  assign boundary_turn_next = 1'b1;" ;;
    no_drop)
      echo "      issue_boundary <= |(boundary_grant & ~copy_load);"
      echo "      issue_boundary <= |boundary_grant;" ;;
  esac
}

rm -rf "$work"
for design in $designs; do
  mkdir -p "$work/$design"
  cp rtl/rdo_pkg.sv rtl/rdo_clock_gate.sv rtl/rdo_sram_64x64.sv rtl/rdo_decision_tail.sv \
     rtl/rdo_decision_products.sv tb/rdo_kit_cells.sv $here/global_step.v $here/centroid_ram_stub.sv \
     $here/harness.sv $here/timing.sby $here/operands.sby "$work/$design/"
  mapfile -t lines < <(change $design)
  python3 - rtl/rdo_decision.sv "$work/$design/rdo_decision_under_test.sv" "${lines[@]}" <<'PYTHON'
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if text.count('\nmodule rdo_decision\n') != 1:
    sys.exit('module line not found')
text = text.replace('\nmodule rdo_decision\n', '\nmodule rdo_decision_under_test\n')
if len(sys.argv) > 4:
    old, new = sys.argv[3] + '\n', sys.argv[4] + '\n'
    if text.count(old) != 1:
        sys.exit('changed line not found exactly once: ' + sys.argv[3])
    text = text.replace(old, new)
open(target, 'w').write(text)
PYTHON
  status=$?
  expected=2
  [ $design = original ] && expected=1
  changed=$(diff rtl/rdo_decision.sv "$work/$design/rdo_decision_under_test.sv" | grep -c '^>')
  if [ $status -ne 0 ] || [ "$changed" != $expected ]; then
    echo "FAIL boundary_order: the change $design did not apply to the RTL"
    exit 1
  fi
  for proof in timing operands; do
    for file in global_step.v rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv centroid_ram_stub.sv rdo_sram_64x64.sv \
                rdo_decision_tail.sv rdo_decision_products.sv rdo_decision_under_test.sv harness.sv; do
      echo "$file" >> "$work/$design/$proof.sby"
    done
  done
done

# PROOFS
# timing checks that a window finds its boundary complete unless a command
# write replaced its copy in the five cycles before. operands checks that a
# completed boundary was multiplied from its own copy.
case $variant in
  good) runs="timing:original operands:original timing:grant_extra operands:grant_extra
              timing:request_kept0 operands:request_kept0 timing:request_kept1 operands:request_kept1" ;;
  bad)  runs="timing:turn_fixed operands:no_drop" ;;
esac
status=0
for run in $runs; do
  proof=${run%%:*}
  design=${run#*:}
  log=$work/$design/$proof.log
  start=$SECONDS
  (cd "$work/$design" && timeout 300 sby -f $proof.sby > $proof.log 2>&1)
  result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$log" | tail -n 1)
  echo "boundary_$proof $design: ${result:-no result} in $((SECONDS - start)) s ($log)"
  [ "$result" = "DONE (PASS" ] || status=1
done
exit $status
