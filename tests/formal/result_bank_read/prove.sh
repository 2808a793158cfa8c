#!/bin/bash
# Usage: tests/formal/result_bank_read/prove.sh [good|bad]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:-good}
here=tests/formal/result_bank_read
work=${FORMAL_WORK:-build/formal/result_bank_read_$variant}

for tool in sby yosys z3 timeout; do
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
  good) read_enable="1'b1" ;;
  bad)  read_enable="1'b0" ;;
  *)    echo "FAIL result_bank_read: unknown variant $variant"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work/src"
cp rtl/rdo_pkg.sv rtl/rdo_clock_gate.sv rtl/rdo_sram_256x64.sv rtl/rdo_result_buffer.sv tb/rdo_kit_cells.sv \
   $here/global_step.v $here/macro_abstract.sv $here/miter.sv $here/result_bank_read.sby "$work/src/"
sram=$work/src/rdo_sram_256x64_mutant.sv
buffer=$work/src/rdo_result_buffer_mutant.sv

sed -e 's/^module rdo_sram_256x64 ($/module rdo_sram_256x64_mutant (/' \
    -e "s/^    \.A_REN       (request_q & ~write_q),\$/    .A_REN       ($read_enable),/" \
  rtl/rdo_sram_256x64.sv > "$sram"
sed -e 's/^module rdo_result_buffer$/module rdo_result_buffer_mutant/' \
    -e 's/^  rdo_sram_256x64 u_result_bank1 ($/  rdo_sram_256x64_mutant u_result_bank1 (/' \
  rtl/rdo_result_buffer.sv > "$buffer"

# Each copy differs from the RTL in its module line and one more line.
if [ "$(diff rtl/rdo_sram_256x64.sv "$sram" | grep -c '^>')" != 2 ] ||
   [ "$(diff rtl/rdo_result_buffer.sv "$buffer" | grep -c '^>')" != 2 ] ||
   ! grep -q '^module rdo_sram_256x64_mutant ($' "$sram" ||
   [ "$(grep -c "^    \.A_REN       ($read_enable),\$" "$sram")" != 1 ] ||
   ! grep -q '^module rdo_result_buffer_mutant$' "$buffer" ||
   [ "$(grep -c '^  rdo_sram_256x64_mutant u_result_bank1 ($' "$buffer")" != 1 ] ||
   [ "$(grep -c '^  rdo_sram_256x64 u_result_bank0 ($' "$buffer")" != 1 ]; then
  echo "FAIL result_bank_read: the mutation did not apply to the RTL"
  exit 1
fi
for file in global_step.v rdo_pkg.sv rdo_clock_gate.sv rdo_kit_cells.sv macro_abstract.sv rdo_sram_256x64.sv \
            rdo_sram_256x64_mutant.sv rdo_result_buffer.sv rdo_result_buffer_mutant.sv miter.sv; do
  echo "$file" >> "$work/src/result_bank_read.sby"
done

# PROOF
# A run takes well under a minute, so a time-out means that something has
# changed.
(cd "$work/src" && timeout 120 sby -f result_bank_read.sby > ../sby.log 2>&1)
result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -n 1)
grep -oE 'failed assertion .*' "$work/sby.log" | sort -u
echo "result_bank_read $variant: ${result:-no result} ($work/sby.log)"
[ "$result" = "DONE (PASS" ]
