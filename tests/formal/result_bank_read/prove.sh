#!/bin/bash
# Usage: tests/formal/result_bank_read/prove.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/result_bank_read
work=${FORMAL_WORK:-build/formal/result_bank_read_$variant}

for tool in sby yosys; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL result_bank_read: $tool is not installed"
    exit 1
  fi
done

# MUTATED COPY
# good is the surviving mutant: A_REN of bank 1 stuck at 1. bad holds the
# read enable of bank 1 low, which must fail. A write-path fault would not
# do, because the abstract macro keeps no contents.
case $variant in
  good) from='\.A_REN       (request_q \& ~write_q)'; to='.A_REN       (1'"'"'b1)' ;;
  bad)  from='\.A_REN       (request_q \& ~write_q)'; to='.A_REN       (1'"'"'b0)' ;;
  *)    echo "FAIL result_bank_read: unknown variant $variant"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work/src"
cp rtl/rdo_pkg.sv rtl/rdo_clock_gate.sv rtl/rdo_sram_256x64.sv rtl/rdo_result_buffer.sv tb/rdo_kit_cells.sv \
   $here/macro_abstract.sv $here/miter.sv $here/result_bank_read.sby "$work/src/"
sed -e 's/^module rdo_sram_256x64 (/module rdo_sram_256x64_mutant (/' -e "s/$from/$to/" \
  rtl/rdo_sram_256x64.sv > "$work/src/rdo_sram_256x64_mutant.sv"
sed -e 's/^module rdo_result_buffer$/module rdo_result_buffer_mutant/' \
    -e 's/^  rdo_sram_256x64 u_result_bank1 (/  rdo_sram_256x64_mutant u_result_bank1 (/' \
  rtl/rdo_result_buffer.sv > "$work/src/rdo_result_buffer_mutant.sv"
if ! grep -q "$to" "$work/src/rdo_sram_256x64_mutant.sv" ||
   ! grep -q 'rdo_sram_256x64_mutant u_result_bank1' "$work/src/rdo_result_buffer_mutant.sv" ||
   ! grep -q 'module rdo_result_buffer_mutant' "$work/src/rdo_result_buffer_mutant.sv"; then
  echo "FAIL result_bank_read: the mutation did not apply to the RTL"
  exit 1
fi
for file in "$work"/src/*.sv; do
  echo "$(basename "$file")" >> "$work/src/result_bank_read.sby"
done

# PROOF
(cd "$work/src" && timeout 300 sby -f result_bank_read.sby > ../sby.log 2>&1)
result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -n 1)
echo "result_bank_read $variant: ${result:-no result} ($work/sby.log)"
[ "$result" = "DONE (PASS" ]
