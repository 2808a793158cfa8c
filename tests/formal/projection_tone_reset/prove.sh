#!/bin/bash
# Usage: tests/formal/projection_tone_reset/prove.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/projection_tone_reset
work=${FORMAL_WORK:-build/formal/projection_tone_reset_$variant}

for tool in sby yosys z3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL projection_tone_reset: $tool is not installed"
    exit 1
  fi
done

# MUTATED COPY
# good is the surviving mutant: projection_tone leaves the reset block and
# loads stage_tone on every edge. bad does the same but loads issue_tone, a
# stage early, so a decision can take the tone of the next operation on the
# multiplier pair. The proof must fail on bad.
case $variant in
  good) source_tone=stage_tone ;;
  bad)  source_tone=issue_tone ;;
  *)    echo "FAIL projection_tone_reset: unknown variant $variant"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work/src"
cp rtl/rdo_pkg.sv rtl/rdo_clock_gate.sv rtl/rdo_sram_64x64.sv rtl/rdo_decision_tail.sv \
   rtl/rdo_decision_products.sv rtl/rdo_decision.sv tb/rdo_kit_cells.sv \
   $here/global_step.v $here/centroid_ram_stub.sv $here/miter.sv $here/projection_tone_reset.sby "$work/src/"
mutant=$work/src/rdo_decision_mutant.sv

sed -e 's/^module rdo_decision$/module rdo_decision_mutant/' \
    -e "/^      projection_tone <= 1'b0;\$/d" \
    -e '/^      projection_tone <= stage_tone;$/d' \
    -e '/^  \/\/ DECISION$/i\
  always_ff @(posedge clk) begin\
    projection_tone <= '"$source_tone"';\
  end\
' rtl/rdo_decision.sv > "$mutant"

# The renamed module line and the three lines of the new block, with the
# two lines of the reset block gone.
added=$(diff rtl/rdo_decision.sv "$mutant" | grep -c '^>')
removed=$(diff rtl/rdo_decision.sv "$mutant" | grep -c '^<')
if [ "$added" != 5 ] || [ "$removed" != 3 ] ||
   ! grep -q '^module rdo_decision_mutant$' "$mutant" ||
   ! grep -Pzq "\n  always_ff @\(posedge clk\) begin\n    projection_tone <= $source_tone;\n  end\n" "$mutant" ||
   grep -q "projection_tone <= 1'b0" "$mutant" ||
   [ "$(grep -c 'projection_tone <=' "$mutant")" -ne 1 ]; then
  echo "FAIL projection_tone_reset: the mutation did not apply to the RTL"
  exit 1
fi
for file in rdo_pkg.sv rdo_kit_cells.sv rdo_clock_gate.sv centroid_ram_stub.sv rdo_sram_64x64.sv \
            rdo_decision_tail.sv rdo_decision_products.sv rdo_decision.sv rdo_decision_mutant.sv \
            global_step.v miter.sv; do
  echo "$file" >> "$work/src/projection_tone_reset.sby"
done

# PROOF
(cd "$work/src" && timeout 300 sby -f projection_tone_reset.sby > ../sby.log 2>&1)
result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -n 1)
echo "projection_tone_reset $variant: ${result:-no result} ($work/sby.log)"
[ "$result" = "DONE (PASS" ]
