#!/bin/bash
# Usage: tests/formal/tail_valid_reset/prove.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/tail_valid_reset
work=${FORMAL_WORK:-build/formal/tail_valid_reset_$variant}

for tool in sby yosys timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tail_valid_reset: $tool is not installed"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work/src"
cp rtl/rdo_pkg.sv rtl/rdo_clock_gate.sv rtl/rdo_sram_64x64.sv rtl/rdo_decision_tail.sv \
   rtl/rdo_decision_products.sv rtl/rdo_decision.sv tb/rdo_kit_cells.sv \
   $here/global_step.v $here/centroid_ram_stub.sv $here/miter.sv $here/decision_reads.sv \
   $here/tail_valid_reset.sby $here/decision_reads.sby "$work/src/"
mutant=$work/src/rdo_decision_tail_mutant.sv
decision=$work/src/rdo_decision.sv

# MUTATED COPIES
# good is the surviving mutant: y_valid leaves the reset block and loads
# window_valid on every edge, and the decision is left as it is. bad only
# drops the reset value of y_valid, so it holds through a reset, and drops the
# reset of projection_pending, so a projection asked for before a reset is
# still made after it. Each proof must fail on bad.
case $variant in
  good)
    sed -e 's/^module rdo_decision_tail (/module rdo_decision_tail_mutant (/' \
        -e "/^      y_valid <= 1'b0;\$/d" \
        -e '/^      y_valid <= window_valid;$/d' \
        -e '/^  \/\/ SEQUENCE$/a\
  always_ff @(posedge clk) begin\
    y_valid <= window_valid;\
  end\
' rtl/rdo_decision_tail.sv > "$mutant"
    grep -Pzq '\n  always_ff @\(posedge clk\) begin\n    y_valid <= window_valid;\n  end\n' "$mutant"
    applied=$?
    cmp -s rtl/rdo_decision.sv "$decision" || applied=1
    ;;
  bad)
    sed -e 's/^module rdo_decision_tail (/module rdo_decision_tail_mutant (/' \
        -e "/^      y_valid <= 1'b0;\$/d" \
        rtl/rdo_decision_tail.sv > "$mutant"
    grep -q '^      y_valid <= window_valid;$' "$mutant"
    applied=$?
    sed -i "/^      projection_pending <= '0;\$/d" "$decision"
    if grep -q "projection_pending <= '0;" "$decision" || cmp -s rtl/rdo_decision.sv "$decision"; then
      applied=1
    fi
    ;;
  *)
    echo "FAIL tail_valid_reset: unknown variant $variant"
    exit 1
    ;;
esac
if [ $applied -ne 0 ] ||
   ! grep -q '^module rdo_decision_tail_mutant (' "$mutant" ||
   grep -q "y_valid <= 1'b0" "$mutant" ||
   [ "$(grep -c 'y_valid <= window_valid;' "$mutant")" -ne 1 ]; then
  echo "FAIL tail_valid_reset: the mutation did not apply to the RTL"
  exit 1
fi
for file in rdo_kit_cells.sv rdo_clock_gate.sv rdo_decision_tail.sv rdo_decision_tail_mutant.sv \
            global_step.v miter.sv; do
  echo "$file" >> "$work/src/tail_valid_reset.sby"
done
for file in rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv centroid_ram_stub.sv rdo_sram_64x64.sv \
            rdo_decision_tail.sv rdo_decision_products.sv rdo_decision.sv global_step.v decision_reads.sv; do
  echo "$file" >> "$work/src/decision_reads.sby"
done

# PROOFS
# tail_valid_reset compares the two tails. decision_reads shows that the
# decision reads x_i and x_q only where that comparison holds.
status=0
for proof in tail_valid_reset decision_reads; do
  (cd "$work/src" && timeout 300 sby -f $proof.sby > ../$proof.log 2>&1)
  result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/$proof.log" | tail -n 1)
  echo "$proof $variant: ${result:-no result} ($work/$proof.log)"
  [ "$result" = "DONE (PASS" ] || status=1
done
exit $status
